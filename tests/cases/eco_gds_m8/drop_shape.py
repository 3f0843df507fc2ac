#!/usr/bin/env python3
"""deliberate test bug: copy of an ECO's GDS with the first M8 shape of the top cell removed, for eco-checks-bad."""

import sys

import klayout.db as db

M8 = (80, 0)


def main():
    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cells()[0]
    index = layout.find_layer(*M8)
    if index is None or top.shapes(index).is_empty():
        print(f"drop: {sys.argv[1]} has no M8 shape in its top cell", file=sys.stderr)
        return 1
    shape = next(iter(top.shapes(index).each()))
    print(f"dropped M8 shape {shape.bbox()}")
    top.shapes(index).erase(shape)
    layout.write(sys.argv[2])
    return 0


if __name__ == "__main__":
    sys.exit(main())
