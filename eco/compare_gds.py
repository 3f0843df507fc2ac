#!/usr/bin/env python3
"""Shapes of the top cell by layer, and its cell instances, in an ECO's GDS against the released GDS."""

import argparse
import re
import sys

import klayout.db as db

# M8, V8, M9 and V7 (with their pin and label layers), which a metal-only ECO of this block leaves alone
HELD = {(80, 0), (80, 2), (80, 251), (85, 0), (90, 0), (90, 2), (90, 251), (75, 0)}
# A layer may lose shapes only where a changed net lost its old wire. More than this share means the
# stream lost something, such as the vias of a DEF streamed from another folder.
LOSS_LIMIT = 0.01


def top_counts(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    top = tops[0]
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = top.shapes(index).size()
        if count:
            shapes[(info.layer, info.datatype)] = count
    instances = {}
    for instance in top.each_inst():
        name = instance.cell.name
        instances[name] = instances.get(name, 0) + 1
    return top.name, shapes, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released")
    parser.add_argument("eco")
    arguments = parser.parse_args()

    failures = []
    try:
        released_name, released, released_instances = top_counts(arguments.released)
        eco_name, eco, eco_instances = top_counts(arguments.eco)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"FAIL: the GDS could not be read: {error}")
        print("eco gds: FAIL")
        return 1

    if released_name != eco_name:
        failures.append(f"top cell {eco_name}, not {released_name}")
    # Vias are placed as cells of their own, and the new wires add some; every other cell stays.
    cells = {name for name in set(released_instances) | set(eco_instances) if not name.upper().startswith("VIA")}
    for name in sorted(set(released_instances) | set(eco_instances)):
        before = released_instances.get(name, 0)
        after = eco_instances.get(name, 0)
        if before == after:
            continue
        print(f"instances of {name}: {before} -> {after} ({after - before:+d})")
        if name in cells:
            failures.append(f"instances of cell {name} changed")
        elif re.search(r"(?i)via(78|89|7_8|8_9)", name):
            failures.append(f"instances of via {name} changed")
    print(f"top cell {eco_name}: {sum(eco_instances[name] for name in eco_instances if name in cells)} cell instances, "
          f"{sum(eco_instances[name] for name in eco_instances if name not in cells)} via instances")
    for layer in sorted(set(released) | set(eco)):
        before = released.get(layer, 0)
        after = eco.get(layer, 0)
        if before != after:
            print(f"layer {layer[0]}/{layer[1]}: {before} -> {after} shapes ({after - before:+d})")
        if layer in HELD and before != after:
            failures.append(f"layer {layer[0]}/{layer[1]} changed")
        elif after < before * (1 - LOSS_LIMIT):
            failures.append(f"layer {layer[0]}/{layer[1]} lost {before - after} of {before} shapes")
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"eco gds: {'FAIL' if failures else 'PASS'}, {len(released)} layers")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
