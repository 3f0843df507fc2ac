#!/usr/bin/env python3
"""Hold slack of the router tool's timer beside sign-off's open timer, from two runs of scripts/hold_ends.tcl."""

import argparse
import csv
import sys


def read(path):
    rows = {}
    with open(path, newline="") as file:
        reader = csv.DictReader(file, delimiter="\t")
        for row in reader:
            if None in row.values() or None in row:
                sys.exit(f"compare_timers: unparsed line in {path}: {row}")
            rows[(row["kind"], row["name"])] = row
    if not rows:
        sys.exit(f"compare_timers: no rows in {path}")
    return rows


def number(text):
    return None if text in ("INF", "-") else float(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("router")
    parser.add_argument("open")
    parser.add_argument("--out", required=True)
    parser.add_argument("--worst", type=int, default=12)
    args = parser.parse_args()

    router = read(args.router)
    open_timer = read(args.open)
    if router.keys() != open_timer.keys():
        sys.exit("compare_timers: the two runs list other ends")

    lines = ["Hold slack at one corner, router tool's timer against the open timer (ps)", ""]

    # Macros
    lines.append(f"{'macro':44} {'open':>8} {'router':>8} {'diff':>7}   clock buffer arrival, slew (open / router)")
    for key in sorted(k for k in router if k[0] == "macro"):
        mine, theirs = router[key], open_timer[key]
        hold_open, hold_router = number(theirs["hold_ps"]), number(mine["hold_ps"])
        diff = f"{hold_router - hold_open:+7.2f}" if None not in (hold_open, hold_router) else "      -"
        lines.append(f"{key[1]:44} {theirs['hold_ps']:>8} {mine['hold_ps']:>8} {diff}   "
                     f"{theirs['clock_arrival_ps']} / {mine['clock_arrival_ps']}, "
                     f"{theirs['clock_slew_ps']} / {mine['clock_slew_ps']}")

    # Registers
    pairs = []
    for key in (k for k in router if k[0] == "register"):
        hold_open, hold_router = number(open_timer[key]["hold_ps"]), number(router[key]["hold_ps"])
        if (hold_open is None) != (hold_router is None):
            sys.exit(f"compare_timers: {key[1]} is timed by one timer only")
        if hold_open is not None:
            pairs.append((hold_open, hold_router, key[1]))
    if not pairs:
        sys.exit("compare_timers: no timed register")
    diffs = [r - o for o, r, _ in pairs]
    lines += ["", f"registers timed: {len(pairs)}",
              f"router minus open: mean {sum(diffs) / len(diffs):+.3f}, least {min(diffs):+.3f}, most {max(diffs):+.3f}",
              f"registers differing by more than 0.1 ps: {sum(abs(d) > 0.1 for d in diffs)}",
              f"registers differing by more than 1 ps: {sum(abs(d) > 1.0 for d in diffs)}", "",
              f"worst {args.worst} registers by the open timer:"]
    for hold_open, hold_router, name in sorted(pairs)[:args.worst]:
        lines.append(f"  {name:70} {hold_open:8.3f} {hold_router:8.3f} {hold_router - hold_open:+7.3f}")

    everything = [number(row["hold_ps"]) for row in open_timer.values()]
    everything_router = [number(row["hold_ps"]) for row in router.values()]
    lines += ["", f"worst hold: open {min(v for v in everything if v is not None):.3f}, "
                  f"router {min(v for v in everything_router if v is not None):.3f}"]

    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
