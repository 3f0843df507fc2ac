#!/usr/bin/env python3
"""Spares that every net of a router violation connects to, from the router's DRC report and the rewiring."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("drc_report")
    parser.add_argument("rewire")
    args = parser.parse_args()

    spares_of_net = {}
    with open(args.rewire) as rewire:
        for line in rewire:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "connect":
                spares_of_net.setdefault(fields[3], set()).add(fields[1])
            elif fields[0] != "net":
                sys.exit(f"violation_spares: line not read: {line.rstrip()}")

    violations = 0
    blamed = set()
    with open(args.drc_report) as report:
        for line in report:
            line = line.strip()
            if not line.startswith("srcs:"):
                continue
            violations += 1
            nets = [source[4:] for source in line.split()[1:] if source.startswith("net:")]
            shared = set.intersection(*(spares_of_net.get(net, set()) for net in nets)) if nets else set()
            blamed |= shared
    if violations == 0:
        sys.exit("violation_spares: no violation in the report")
    print(" ".join(sorted(blamed)))


if __name__ == "__main__":
    main()
