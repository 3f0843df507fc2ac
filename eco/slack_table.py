#!/usr/bin/env python3
"""Slack through an ECO's changed pins, before (released layout) and after (ECO layout), by corner."""

import argparse
import csv
import sys
from pathlib import Path


def read(paths):
    rows = {}
    for path in paths:
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                rows[(row["layout"], row["corner"], row["kind"], row["pin"])] = row
    return rows


def value(text):
    return float("inf") if text == "INF" else float(text)


def shown(number):
    return "INF" if number == float("inf") else f"{number:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rows = read(arguments.tables)
    corners = sorted({key[1] for key in rows}, key=lambda corner: ("SS", "TT", "FF").index(corner) if corner in ("SS", "TT", "FF") else 9)
    points = sorted({key[2:] for key in rows if key[0] == "eco"}, key=lambda point: (("moved", "register", "spare", "cut").index(point[0]), point[1]))
    lines = ["\t".join(["corner", "kind", "pin", "setup_before_ps", "setup_after_ps", "hold_before_ps", "hold_after_ps"])]
    summary = []
    missing = []
    for corner in corners:
        worst = {}
        for kind, pin in points:
            before = rows.get(("released", corner, kind, pin))
            after = rows.get(("eco", corner, kind, pin))
            if before is None or after is None:
                missing.append(f"{corner} {pin}")
                continue
            lines.append("\t".join([corner, kind, pin, before["setup_ps"], after["setup_ps"], before["hold_ps"], after["hold_ps"]]))
            for check in ("setup", "hold"):
                for layout, row in (("before", before), ("after", after)):
                    key = (check, layout)
                    worst[key] = min(worst.get(key, float("inf")), value(row[f"{check}_ps"]))
        summary.append(f"{corner}: setup {shown(worst.get(('setup', 'before'), float('inf')))} -> "
                       f"{shown(worst.get(('setup', 'after'), float('inf')))} ps, hold "
                       f"{shown(worst.get(('hold', 'before'), float('inf')))} -> {shown(worst.get(('hold', 'after'), float('inf')))} ps "
                       f"(worst over {len(points)} pins)")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print("\n".join(summary))
    if missing:
        print(f"FAIL: {len(missing)} pins have no slack on one of the layouts, first {missing[0]}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
