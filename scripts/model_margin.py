#!/usr/bin/env python3
"""Timing arcs of the block's Liberty model, margins that keep the model from being optimistic against the
routed block, and the check that no arc still is."""

import argparse
import math
import re
import sys
from pathlib import Path

PIN = re.compile(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}\n', re.M | re.S)
TIMING = re.compile(r'^      timing\(\) \{\n(.*?)^      \}\n', re.M | re.S)
TABLE = re.compile(r'^(        (\w+)\((\w+)\) \{\n\s*values\()(.*?)(\);\n)', re.M | re.S)
NUMBER = re.compile(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?')

# Kinds of figure, the Liberty groups that carry each, and the sign of a margin that makes it safe
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
KINDS = ("setup", "hold", "late", "early")


def fail(message):
    print(f"model margin: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not path.is_file():
        fail(f"no file {path}")
    return path.read_text()


def field(body, name):
    match = re.search(rf'^        {name} : "?([^";]+)"?;', body, re.M)
    return match.group(1) if match else None


def timing_groups(body):
    """Each timing group of a pin body: (kind, related pin, start, end) with offsets into body."""
    groups = []
    for match in TIMING.finditer(body):
        text = match.group(1)
        timing_type = field(text, "timing_type")
        related = field(text, "related_pin")
        if timing_type in CHECKS:
            kind = CHECKS[timing_type]
        elif timing_type == "rising_edge":
            # The model writes an output's early times in the group with an sdf_cond.
            kind = "early" if field(text, "sdf_cond") is not None else "late"
        elif timing_type in ("max_clock_tree_path", "min_clock_tree_path", "min_pulse_width", "minimum_period"):
            continue
        else:
            fail(f"unexpected timing_type {timing_type} in a pin group")
        if related is None:
            fail(f"a {timing_type} group without related_pin")
        groups.append((kind, related, match.start(1), match.end(1)))
    return groups


def pins(text):
    found = list(PIN.finditer(text))
    if not found:
        fail("no pin groups in the model")
    return found


def arcs(args):
    text = read_text(args.lib)
    rows = []
    for match in pins(text):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"direction : (\w+);", body)
        if direction is None:
            fail(f"pin {name} has no direction")
        kinds = {}
        for kind, related, _, _ in timing_groups(body):
            kinds.setdefault(related, set()).add(kind)
        for related in sorted(kinds):
            ordered = [kind for kind in KINDS if kind in kinds[related]]
            rows.append((name, direction.group(1), related, ",".join(ordered)))
    if not rows:
        fail("the model has no timing arcs")
    out = sys.stdout if args.out is None else open(args.out, "w")
    for row in rows:
        print("\t".join(row), file=out)
    print(f"model margin: {len(rows)} ports with arcs in {args.lib}", file=sys.stderr)


def read_compare(path):
    lines = read_text(path).splitlines()
    header = lines[0].split("\t")
    wanted = ["mode", "corner", "port", "clock", "kind", "model", "block"]
    if header[: len(wanted)] != wanted:
        fail(f"{path}: unexpected header {header}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) < len(wanted):
            fail(f"{path}:{number}: short line")
        try:
            model, block = float(fields[5]), float(fields[6])
        except ValueError:
            fail(f"{path}:{number}: unparsed figures {fields[5:7]}")
        if fields[4] not in KINDS:
            fail(f"{path}:{number}: unknown kind {fields[4]}")
        rows.append(dict(zip(wanted, fields[: len(wanted)]), model=model, block=block))
    if not rows:
        fail(f"{path}: no figures")
    return rows


def shortfall(row):
    """How much the model's figure lies on the optimistic side of the block's, in ps."""
    if row["kind"] == "early":
        return row["model"] - row["block"]
    return row["block"] - row["model"]


def shift_table(text, amount):
    return NUMBER.sub(lambda number: f"{float(number.group(0)) + amount:.2f}", text)


def apply(args):
    text = read_text(args.lib)
    margins = {}
    for row in read_compare(args.compare):
        short = shortfall(row)
        if short > 0:
            # Rounded up to 0.1 ps, plus the guard, so that the figures of the check come out safe
            margin = math.ceil(short * 10) / 10 + args.guard
            margins[(row["port"], row["clock"], row["kind"])] = margin

    pieces = []
    last = 0
    changed = 0
    for match in pins(text):
        name, body = match.group(1), match.group(2)
        edits = []
        for kind, related, start, end in timing_groups(body):
            margin = margins.pop((name, related, kind), None)
            if margin is None:
                continue
            # Setup and hold ask for more, and a late arrival comes later; an early one comes earlier.
            amount = -margin if kind == "early" else margin
            tables = ("rise_constraint", "fall_constraint") if kind in ("setup", "hold") else ("cell_rise", "cell_fall")
            group = body[start:end]
            seen = 0

            def shifted(table):
                nonlocal seen
                if table.group(2) not in tables:
                    return table.group(0)
                seen += 1
                return table.group(1) + shift_table(table.group(4), amount) + table.group(5)

            group = TABLE.sub(shifted, group)
            if seen != 2:
                fail(f"pin {name}: {kind} group against {related} holds {seen} of its two tables")
            edits.append((start, end, group))
            changed += 1
        if edits:
            new_body = body
            for start, end, group in sorted(edits, reverse=True):
                new_body = new_body[:start] + group + new_body[end:]
            body_start = match.start(2)
            pieces.append(text[last:body_start])
            pieces.append(new_body)
            last = match.end(2)
    pieces.append(text[last:])
    if margins:
        first = next(iter(margins))
        fail(f"{len(margins)} margins match no arc of the model, first {first}")
    out = "".join(pieces)
    note = (f"/* Margins from scripts/model_margin.py: {changed} arcs moved to the safe side of the routed block's own\n"
            f"   timing ({args.compare.name}), by the shortfall rounded up to 0.1 ps plus {args.guard} ps. */\n")
    out = out.replace("\nlibrary (", "\n" + note + "library (", 1)
    args.out.write_text(out)
    print(f"model margin: {changed} arcs moved in {args.out}")


def check(args):
    rows = read_compare(args.compare)
    worst = max(rows, key=shortfall)
    optimistic = [row for row in rows if shortfall(row) > 0]
    kinds = {kind: [row for row in rows if row["kind"] == kind] for kind in KINDS}
    for kind, group in kinds.items():
        if group:
            row = min(group, key=lambda row: -shortfall(row))
            print(f"{kind}: {len(group)} arcs, closest {row['port']} model {row['model']:.1f} block {row['block']:.1f} ps")
    for row in optimistic[:10]:
        print(f"optimistic: {row['mode']} {row['corner']} {row['port']} {row['kind']} model {row['model']:.1f} "
              f"block {row['block']:.1f} ps ({shortfall(row):.1f} ps)")
    if optimistic:
        print(f"model check: FAIL, {len(optimistic)} of {len(rows)} arcs optimistic, worst {shortfall(worst):.1f} ps "
              f"on {worst['port']} {worst['kind']}")
        sys.exit(1)
    print(f"model check: PASS, {len(rows)} arcs, none optimistic; closest {0.0 - shortfall(worst) + 0.0:.1f} ps on "
          f"{worst['port']} {worst['kind']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("arcs", help="list the ports with arcs, their clock and kinds")
    listing.add_argument("lib", type=Path)
    listing.add_argument("--out", type=Path)
    margin = commands.add_parser("apply", help="write the model with margins from a comparison")
    margin.add_argument("lib", type=Path)
    margin.add_argument("compare", type=Path)
    margin.add_argument("out", type=Path)
    margin.add_argument("--guard", type=float, default=0.5)
    checking = commands.add_parser("check", help="fail if any arc of a comparison is optimistic")
    checking.add_argument("compare", type=Path)
    args = parser.parse_args()
    {"arcs": arcs, "apply": apply, "check": check}[args.command](args)


if __name__ == "__main__":
    main()
