#!/usr/bin/env python3
"""PNG heat map of global-route overflow, from the router's congestion report and the layout's DEF."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

VIOLATION = re.compile(
    r"violation type: (Horizontal|Vertical) congestion.*?congestion:(\d+).*?"
    r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
    re.S,
)


def read_report(path):
    """(direction, overflow, x1, y1, x2, y2) for each gcell edge over capacity, in um."""
    edges = []
    for match in VIOLATION.finditer(Path(path).read_text()):
        direction, overflow = match.group(1), int(match.group(2))
        edges.append((direction, overflow, *(float(value) for value in match.groups()[2:])))
    return edges


def read_macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_layout(path, sizes):
    """Die box and macro boxes in um, from the head of the DEF up to its components' end."""
    units, die, macros = 1000.0, None, []
    in_components = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "COMPONENTS":
                in_components = True
            elif in_components and words[:2] == ["END", "COMPONENTS"]:
                break
            elif in_components and words[0] == "-" and len(words) > 2 and words[2] in sizes:
                place = re.search(r"\( (-?\d+) (-?\d+) \) (\w+)", line)
                if place:
                    width, height = sizes[words[2]]
                    if place.group(3) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = float(place.group(1)) / units, float(place.group(2)) / units
                    macros.append((x, y, width, height))
    if die is None:
        raise ValueError(f"{path} has no DIEAREA")
    return die, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="congestion report of global_route -congestion_report_file")
    parser.add_argument("def_file", help="DEF of the same layout, for the die and the macros")
    parser.add_argument("out", help="PNG to write")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro master, repeatable")
    parser.add_argument("--bin", type=float, default=4.0, help="side of a map cell in um")
    parser.add_argument("--title", default="", help="title above the maps")
    args = parser.parse_args()

    try:
        edges = read_report(args.report)
        die, macros = read_layout(args.def_file, read_macro_sizes(args.lef))
    except (OSError, ValueError) as error:
        print(f"congestion map: {error}", file=sys.stderr)
        return 1

    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as pyplot
    import numpy

    columns = int((die[2] - die[0]) / args.bin) + 1
    rows = int((die[3] - die[1]) / args.bin) + 1
    maps = {"Horizontal": numpy.zeros((rows, columns)), "Vertical": numpy.zeros((rows, columns))}
    totals = defaultdict(int)
    for direction, overflow, x1, y1, x2, y2 in edges:
        column = min(columns - 1, int(((x1 + x2) / 2 - die[0]) / args.bin))
        row = min(rows - 1, int(((y1 + y2) / 2 - die[1]) / args.bin))
        maps[direction][row, column] += overflow
        totals[direction] += overflow

    figure, axes = pyplot.subplots(1, 2, figsize=(16, 5.6))
    peak = max(1.0, max(grid.max() for grid in maps.values()))
    for axis, (direction, grid) in zip(axes, maps.items()):
        image = axis.imshow(grid, origin="lower", cmap="inferno", vmin=0, vmax=peak,
                            extent=(die[0], die[2], die[1], die[3]), interpolation="nearest")
        for x, y, width, height in macros:
            axis.add_patch(matplotlib.patches.Rectangle((x, y), width, height, fill=False, edgecolor="cyan", linewidth=0.8))
        axis.set_title(f"{direction} overflow: {totals[direction]} tracks on {sum(1 for e in edges if e[0] == direction)} edges")
        axis.set_xlabel("x (um)")
        axis.set_ylabel("y (um)")
        figure.colorbar(image, ax=axis, shrink=0.8, label=f"tracks over capacity per {args.bin:g} um cell")
    if args.title:
        figure.suptitle(args.title)
    figure.tight_layout()
    figure.savefig(args.out, dpi=110)
    print(f"congestion map: {len(edges)} edges, {sum(totals.values())} tracks over capacity, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
