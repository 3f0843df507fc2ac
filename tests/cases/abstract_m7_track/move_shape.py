#!/usr/bin/env python3
"""Copy of the block's GDS with one M7 signal wire moved a pitch east, onto a reserved track."""

import argparse
import os
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from check_abstract import CheckError, read_layer_map


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--layer-map", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout/asap7.lyt"))
    parser.add_argument("--track", type=float, default=0.144, help="first reserved M7 track from the die's west edge, in um")
    parser.add_argument("--period", type=float, default=0.192, help="reservation period in um")
    parser.add_argument("--pitch", type=float, default=0.064, help="M7 pitch in um")
    arguments = parser.parse_args()

    try:
        entries, net_key = read_layer_map(arguments.layer_map)
    except (CheckError, OSError) as error:
        print(f"move: {error}", file=sys.stderr)
        return 1
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    m7 = layout.find_layer(*entries["M7"])
    die = layout.find_layer(*entries["DIEAREA"])
    if m7 is None or die is None or top.shapes(die).is_empty():
        print(f"move: {arguments.gds} has no M7 or no DIEAREA shape", file=sys.stderr)
        return 1
    west = top.bbox_per_layer(die).left
    track, period, pitch = (round(value / dbu) for value in (arguments.track, arguments.period, arguments.pitch))

    # The westmost signal wire of the top cell that runs one pitch west of a reserved track
    candidates = []
    for shape in top.shapes(m7).each():
        net = shape.property(net_key)
        box = shape.bbox()
        if net in (None, "VDD", "VSS") or not (shape.is_path() or shape.is_box()):
            continue
        if (box.center().x - west - track + pitch) % period == 0:
            candidates.append((box.left, box.bottom, shape))
    if not candidates:
        print("move: no M7 signal wire one pitch west of a reserved track", file=sys.stderr)
        return 1
    _, _, shape = min(candidates, key=lambda candidate: candidate[:2])
    shape.transform(db.Trans(pitch, 0))

    layout.write(arguments.output)
    box = shape.bbox()
    print(" ".join(f"{value * dbu:.3f}" for value in (box.left, box.bottom, box.right, box.top)) + f" um (net {shape.property(net_key)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
