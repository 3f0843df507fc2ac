#!/usr/bin/env python3
"""Copies of the block in a top DEF against the stepping rule, their obstructions and the reserved M7 tracks."""

import argparse
import os
import re
import sys
from pathlib import Path

LAYER = "M7"
MIRRORS = {"N": (False, False), "FN": (True, False), "FS": (False, True), "S": (True, True)}


class CheckError(Exception):
    pass


def read_lef(path, scale):
    """Each macro's size and its shapes by layer, as (owner, x1, y1, x2, y2) in database units."""
    tokens = re.sub(r"#[^\n]*", "", Path(path).read_text()).replace(";", " ; ").split()
    macros = {}
    index = 0

    def number(text):
        return round(float(text) * scale)

    while index < len(tokens):
        if tokens[index] != "MACRO":
            index += 1
            continue
        name = tokens[index + 1]
        index += 2
        size = None
        shapes = {}
        owner = None
        layer = None
        depth = []
        while index < len(tokens):
            word = tokens[index]
            if word == "END":
                closing = tokens[index + 1] if index + 1 < len(tokens) else ""
                if closing == name and not depth:
                    index += 2
                    break
                if not depth:
                    raise CheckError(f"macro {name}: unexpected END {closing}")
                opened = depth.pop()
                index += 2 if opened not in ("PORT", "OBS") else 1
                if opened == "OBS" or opened.startswith("PIN "):
                    owner = None
                continue
            if word == "PIN":
                owner = f"pin {tokens[index + 1]}"
                depth.append(f"PIN {tokens[index + 1]}")
                index += 2
                continue
            if word in ("PORT", "OBS"):
                depth.append(word)
                if word == "OBS":
                    owner = "obstruction"
                layer = None
                index += 1
                continue
            end = tokens.index(";", index)
            words = tokens[index:end]
            index = end + 1
            if word == "SIZE":
                size = (number(words[1]), number(words[3]))
            elif word == "ORIGIN" and (float(words[1]) or float(words[2])):
                raise CheckError(f"macro {name} has ORIGIN {words[1]} {words[2]}, which this check does not read")
            elif word == "LAYER":
                layer = words[1]
            elif word == "RECT" and owner and layer:
                values = words[1:]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if values[:1] == ["ITERATE"]:
                    raise CheckError(f"macro {name} {owner} has an ITERATE rectangle, which this check does not read")
                x1, y1, x2, y2 = (number(value) for value in values)
                shapes.setdefault(layer, []).append((owner, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif word in ("POLYGON", "PATH", "VIA") and owner and layer:
                raise CheckError(f"macro {name} {owner} has a {word} on {layer}, which this check does not read")
        if size is None:
            raise CheckError(f"macro {name} has no SIZE")
        for layer, found in shapes.items():
            for owner, x1, y1, x2, y2 in found:
                if x1 < 0 or y1 < 0 or x2 > size[0] or y2 > size[1]:
                    raise CheckError(f"macro {name} {owner} on {layer} reaches outside its SIZE")
        macros[name] = {"size": size, "shapes": shapes}
    if not macros:
        raise CheckError(f"{path} has no macro")
    return macros


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text)
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END COMPONENTS", text, flags=re.M | re.S)
    if not units or not die or not section:
        raise CheckError(f"{path} lacks UNITS, a rectangular DIEAREA or COMPONENTS")
    components = []
    for statement in section[1].split(";"):
        if not statement.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise CheckError(f"unread component: {statement.strip()[:60]}")
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        components.append({"name": match[1], "master": match[2],
                           "place": (int(place[1]), int(place[2]), place[3]) if place else None})
    return int(units[1]), tuple(int(value) for value in die.groups()), components


def placed(shape, size, x, y, orientation):
    """A macro's shape in the top's coordinates for an unturned orientation."""
    owner, x1, y1, x2, y2 = shape
    flip_x, flip_y = MIRRORS[orientation]
    if flip_x:
        x1, x2 = size[0] - x2, size[0] - x1
    if flip_y:
        y1, y2 = size[1] - y2, size[1] - y1
    return owner, x + x1, y + y1, x + x2, y + y2


def free_tracks(shapes, box, keep):
    """Centre lines of the M7 tracks that no shape of a copy blocks over its whole height."""
    spans = sorted((x1, x2) for _, x1, _, x2, _ in shapes)
    merged = []
    for x1, x2 in spans:
        if merged and x1 <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], x2)
        else:
            merged.append([x1, x2])
    tracks = []
    left = None
    for x1, x2 in merged:
        if left is None:
            if x1 > box[0]:
                tracks.append(x1 - keep)
        elif x1 - left >= 2 * keep:
            tracks.append((left + x1) // 2)
        left = x2
    if left is None:
        raise CheckError(f"no {LAYER} shape in the abstract, so its free tracks are unknown")
    if left < box[2]:
        tracks.append(left + keep)
    return tracks


def gap(first, second):
    """Distance between two boxes along x and y; negative on both where they overlap."""
    return (max(first[0], second[0]) - min(first[2], second[2]), max(first[1], second[1]) - min(first[3], second[3]))


def overlaps(first, second):
    """Pairs of shapes of two copies on one layer that share area."""
    found = []
    second = sorted(second, key=lambda shape: shape[1])
    starts = [shape[1] for shape in second]
    for shape in first:
        for other in second[:bisect_right(starts, shape[3] - 1)]:
            if other[3] > shape[1] and other[2] < shape[4] and other[4] > shape[2]:
                found.append((shape, other))
    return found


def bisect_right(values, limit):
    low, high = 0, len(values)
    while low < high:
        middle = (low + high) // 2
        if values[middle] <= limit:
            low = middle + 1
        else:
            high = middle
    return low


def check(arguments):
    scale, die, components = read_def(arguments.def_file)
    macros = read_lef(arguments.lef, scale)
    tech = Path(arguments.tech).read_text()
    layer = re.search(rf"^LAYER {LAYER}\s*\n(.*?)^END {LAYER}", tech, flags=re.M | re.S)
    if not layer:
        raise CheckError(f"{arguments.tech} has no layer {LAYER}")
    rule = {key: float(re.search(rf"^\s*{key}\s+([\d.]+)\s*;", layer[1], flags=re.M)[1]) for key in ("WIDTH", "SPACING")}
    keep = round((rule["WIDTH"] / 2 + rule["SPACING"]) * scale)
    period = round(arguments.period * scale)
    lattice = round(arguments.lattice * scale)

    def um(value):
        return f"{value / scale:.3f}"

    copies = [component for component in components if component["master"] in macros]
    if len(copies) < 2:
        raise CheckError(f"the top holds {len(copies)} cop{'y' if len(copies) == 1 else 'ies'} of {', '.join(macros)}, not two or more")
    failures = []
    for copy in copies:
        if copy["place"] is None:
            raise CheckError(f"{copy['name']} is not placed")
        x, y, orientation = copy["place"]
        if orientation not in MIRRORS:
            failures.append(f"{copy['name']} is turned ({orientation}), so its {LAYER} tracks run across the others'")
            continue
        size = macros[copy["master"]]["size"]
        copy["box"] = (x, y, x + size[0], y + size[1])
        copy["shapes"] = {name: [placed(shape, size, x, y, orientation) for shape in shapes]
                          for name, shapes in macros[copy["master"]]["shapes"].items()}
        box = copy["box"]
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            failures.append(f"{copy['name']} reaches outside the top's die")
        copy["tracks"] = free_tracks(copy["shapes"].get(LAYER, []), box, keep)
        steps = {b - a for a, b in zip(copy["tracks"], copy["tracks"][1:])}
        if steps != {period}:
            failures.append(f"{copy['name']}: free {LAYER} tracks step by {', '.join(um(step) for step in sorted(steps))} um, not {um(period)} um")
        print(f"{copy['name']}: {copy['master']} at ({um(x)}, {um(y)}) um {orientation}, {len(copy['tracks'])} free {LAYER} tracks "
              f"from x = {um(copy['tracks'][0])} to {um(copy['tracks'][-1])} um")
    if failures:
        return failures

    # Stepping rule, against the first copy
    reference = min(copies, key=lambda copy: (copy["place"][1], copy["place"][0]))
    x0, y0, orientation0 = reference["place"]
    for copy in copies:
        if copy is reference:
            continue
        x, y, orientation = copy["place"]
        dx, dy = x - x0, y - y0
        step = f"{copy['name']} is stepped ({um(dx)}, {um(dy)}) um from {reference['name']}"
        if orientation != orientation0:
            failures.append(f"{step} but placed {orientation} against {orientation0}: copies are stepped, never mirrored")
        if dx % period:
            off = min(dx % period, period - dx % period)
            failures.append(f"{step}: x is {um(off)} um off a multiple of {um(period)} um, the M7 reservation period")
        elif abs(dx - round(dx / lattice) * lattice) * 2 > period:
            failures.append(f"{step}: x is not the multiple of {um(period)} um nearest to a multiple of {um(lattice)} um, "
                            f"so the bumps move {um(abs(dx - round(dx / lattice) * lattice))} um against the pads")
        if dy % lattice:
            failures.append(f"{step}: y is not a multiple of {um(lattice)} um, the bump lattice's period")

    # Obstructions and pins of each pair
    for index, first in enumerate(copies):
        for second in copies[index + 1:]:
            clear = gap(first["box"], second["box"])
            pair = f"{first['name']} and {second['name']}"
            found = 0
            for name in sorted(set(first["shapes"]) & set(second["shapes"])):
                for shape, other in overlaps(first["shapes"][name], second["shapes"][name]):
                    found += 1
                    if found <= 10:
                        failures.append(f"{pair} overlap on {name}: {shape[0]} of {first['name']} x {um(shape[1])} to {um(shape[3])}, "
                                        f"y {um(shape[2])} to {um(shape[4])} um against {other[0]} of {second['name']}")
            if found > 10:
                failures.append(f"{pair} overlap in {found - 10} more pairs of shapes")
            if not found:
                apart = " and ".join(f"{um(distance)} um apart in {axis}" for distance, axis in zip(clear, "xy") if distance >= 0)
                print(f"{pair}: obstructions and pins clear on {len(set(first['shapes']) & set(second['shapes']))} layers, "
                      f"the copies {'abut' if max(clear) == 0 else 'stand ' + apart}")

    # Free M7 tracks on one grid, across every seam
    phase = reference["tracks"][0] % period
    for copy in copies:
        if copy is reference:
            continue
        offset = (copy["tracks"][0] - phase) % period
        if offset:
            failures.append(f"{copy['name']}: free {LAYER} tracks lie {um(min(offset, period - offset))} um off those of {reference['name']} "
                            f"(x = {um(copy['tracks'][0])} um, where the grid of {reference['name']} has "
                            f"{um(copy['tracks'][0] - offset)} and {um(copy['tracks'][0] - offset + period)} um)")
            continue
        periods = (copy["tracks"][0] - reference["tracks"][0]) // period
        common = set(copy["tracks"]) & set(reference["tracks"])
        across = f", {len(common)} of them straight through both" if common else ""
        print(f"{copy['name']}: free {LAYER} tracks on the grid of {reference['name']}, the first {periods} periods of {um(period)} um "
              f"after its first{across}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="the top's DEF, with the copies placed")
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--tech", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    parser.add_argument("--period", type=float, default=0.192, help="M7 reservation period in um")
    parser.add_argument("--lattice", type=float, default=100.0, help="period of the bump lattice in um")
    arguments = parser.parse_args()
    try:
        failures = check(arguments)
    except (CheckError, OSError, ValueError, IndexError, TypeError, KeyError) as error:
        print(f"two copies: FAIL: the check could not run: {error}")
        return 1
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"two copies: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
