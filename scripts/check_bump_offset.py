#!/usr/bin/env python3
"""Supply bumps of abutted copies against the block's M9 pads, at the offsets that stepping builds up."""

import argparse
import math
import re
import sys
from pathlib import Path

LAYER = "M9"
NETS = ("VDD", "VSS")


class DefError(Exception):
    pass


def section_of(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END {name}", text, flags=re.M | re.S)
    if not match:
        raise DefError(f"the DEF has no {name} section")
    return match[1]


def orient(rect, orientation):
    x1, y1, x2, y2 = rect
    if orientation in ("E", "W", "FE", "FW"):
        x1, y1, x2, y2 = y1, x1, y2, x2
    if orientation in ("S", "FN", "W", "FW"):
        x1, x2 = -x2, -x1
    if orientation in ("S", "FS", "E", "FW"):
        y1, y2 = -y2, -y1
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_def(path):
    """Die, and for each supply net its M9 pin shapes by port and its M9 straps, in um."""
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text)
    if not die:
        raise DefError("the DEF has no rectangular DIEAREA")
    die = tuple(float(value) / scale for value in die.groups())

    ports = {net: [] for net in NETS}
    for statement in section_of(text, "PINS").split(";"):
        net = re.search(r"\+ NET (\S+)", statement)
        if not net or net[1] not in NETS:
            continue
        for port in re.split(r"\+ PORT\b", statement)[1:] or [statement]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\w+)", port)
            shapes = []
            for layer, *values in re.findall(r"\+ LAYER (\w+)(?: \+ \w+ \S+)? \( (\S+) (\S+) \) \( (\S+) (\S+) \)", port):
                if layer != LAYER:
                    continue
                if not place:
                    raise DefError(f"a port of {net[1]} has an {LAYER} shape but no placement")
                box = orient([float(value) / scale for value in values], place[3])
                x = float(place[1]) / scale
                y = float(place[2]) / scale
                shapes.append((x + box[0], y + box[1], x + box[2], y + box[3]))
            if shapes:
                ports[net[1]].append(shapes)

    straps = {net: [] for net in NETS}
    for statement in section_of(text, "SPECIALNETS").split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name or name[1] not in NETS:
            continue
        wire = r"(?:ROUTED|FIXED|COVER|NEW)\s+" + LAYER + r"\s+(\d+)((?:\s+\+\s+(?:SHAPE|MASK)\s+\S+)*)((?:\s*\(\s*[-\d*]+\s+[-\d*]+(?:\s+\d+)?\s*\))+)"
        for width, _, points in re.findall(wire, statement):
            half = float(width) / scale / 2
            path = [tuple(values) for values in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)]
            coordinates = []
            for x, y in path:
                x = coordinates[-1][0] if x == "*" else float(x) / scale
                y = coordinates[-1][1] if y == "*" else float(y) / scale
                coordinates.append((x, y))
            # Special wires end flush at their points, as the pins cut from them show.
            for (x1, y1), (x2, y2) in zip(coordinates, coordinates[1:]):
                if x1 == x2:
                    straps[name[1]].append((x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
                else:
                    straps[name[1]].append((min(x1, x2), y1 - half, max(x1, x2), y1 + half))
        for values in re.findall(r"\+ RECT " + LAYER + r" \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement):
            box = [float(value) / scale for value in values]
            straps[name[1]].append((min(box[0::2]), min(box[1::2]), max(box[0::2]), max(box[1::2])))
    for net in NETS:
        if not ports[net]:
            raise DefError(f"{net} has no {LAYER} pin")
        if not straps[net]:
            raise DefError(f"{net} has no {LAYER} strap")
    return die, ports, straps


def inside(box, outer, slack=1e-6):
    return box[0] >= outer[0] - slack and box[1] >= outer[1] - slack and box[2] <= outer[2] + slack and box[3] <= outer[3] + slack


def overlap(first, second):
    return (max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3]))


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def lattice_edge(ports, pitch, pad, axis, die):
    """The lower edge of a pad on the lattice that holds every port's pin shapes in its own pad."""
    low, high = -math.inf, math.inf
    anchor = None
    for net in NETS:
        for shapes in ports[net]:
            first = min(shape[axis] for shape in shapes)
            last = max(shape[axis + 2] for shape in shapes)
            if anchor is None:
                anchor = first
            steps = round((first - anchor) / pitch)
            low = max(low, last - pad - steps * pitch)
            high = min(high, first - steps * pitch)
    if low > high + 1e-6:
        raise DefError(f"the supply pins fit no {pitch:g} um lattice of {pad:g} um pads along {'xy'[axis]}")
    # Where the pins leave some play, the pads are taken as centred on the die.
    span = die[axis + 2] - die[axis]
    centred = die[axis] + (span - pad - math.floor((span - pad) / pitch) * pitch) / 2
    centred += round(((low + high) / 2 - centred) / pitch) * pitch
    return min(max(centred, low), high)


def pads(die, ports, straps, pitch, pad):
    """Each pad: its net, its square at no offset, its pin shapes and which of them are whole straps."""
    edges = [lattice_edge(ports, pitch, pad, axis, die) for axis in (0, 1)]
    widths = {round(strap[2] - strap[0], 4) for net in NETS for strap in straps[net] if strap[3] - strap[1] > strap[2] - strap[0]}
    if len(widths) != 1:
        raise DefError(f"the vertical {LAYER} straps are not of one width: {sorted(widths)}")
    width = widths.pop()
    found = []
    for net in NETS:
        for shapes in ports[net]:
            place = [round((min(shape[axis] for shape in shapes) - edges[axis] - pad / 2) / pitch) for axis in (0, 1)]
            left, low = (edges[axis] + place[axis] * pitch for axis in (0, 1))
            square = (left, low, left + pad, low + pad)
            for shape in shapes:
                if not inside(shape, square):
                    raise DefError(f"{net} pin shape x {shape[0]:.3f} to {shape[2]:.3f}, y {shape[1]:.3f} to {shape[3]:.3f} um lies outside its pad")
                if not any(inside(shape, strap) for strap in straps[net]):
                    raise DefError(f"{net} pin shape x {shape[0]:.3f} to {shape[2]:.3f} um lies on no {LAYER} strap of {net}")
            whole = [shape for shape in shapes if abs(shape[2] - shape[0] - width) < 1e-6]
            found.append({"net": net, "place": place, "square": square, "shapes": shapes, "whole": whole})
    for axis, key in ((0, "column"), (1, "row")):
        first = min(site["place"][axis] for site in found)
        for site in found:
            site[key] = site["place"][axis] - first
    sites = {(site["column"], site["row"]) for site in found}
    if len(sites) != len(found):
        raise DefError("two supply ports share one pad")
    for site in found:
        for other in found:
            if abs(site["column"] - other["column"]) + abs(site["row"] - other["row"]) == 1 and site["net"] == other["net"]:
                raise DefError(f"the pads at columns {site['column']}, {other['column']}, rows {site['row']}, {other['row']} are both {site['net']}: no checkerboard")
    return found, width


def moved(box, dx, dy):
    return (box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy)


def landing(site, sites, die, dx, dy, need):
    """What keeps the bump of a pad, moved by (dx, dy), from landing as it must; its landings on the pins."""
    bump = moved(site["square"], dx, dy)
    problems = []
    if not inside(bump, die):
        over = max(die[0] - bump[0], die[1] - bump[1], bump[2] - die[2], bump[3] - die[3])
        problems.append(f"reaches {over:.3f} um past the die")
    whole = sum(1 for shape in site["whole"] if inside(shape, bump))
    if whole < need:
        problems.append(f"covers {whole} whole {LAYER} strap{'' if whole == 1 else 's'} of {site['net']}, fewer than {need}")
    for other in sites:
        if other["net"] == site["net"]:
            continue
        for shape in other["shapes"]:
            common = overlap(bump, shape)
            if area(common) > 0:
                problems.append(f"lies over a pin of {other['net']} at x {shape[0]:.3f} to {shape[2]:.3f} um")
                break
    contacts = [common for shape in site["shapes"] if area(common := overlap(bump, shape)) > 0]
    return problems, contacts


def tolerance(sites, die, need, step=0.001, reach=25.0):
    """The x offsets on either side of zero up to which every bump still lands."""
    limits = []
    for sign in (-1, 1):
        offset = 0.0
        while offset < reach and not any(landing(site, sites, die, sign * (offset + step), 0.0, need)[0] for site in sites):
            offset += step
        limits.append(sign * offset)
    return limits


def sources(sites, die, net, dx, dy, width):
    """For each bump of the net, moved by the offset, points on the pins under it, a strap's width apart."""
    found = []
    for site in sorted(sites, key=lambda site: (site["row"], site["column"])):
        if site["net"] != net:
            continue
        _, contacts = landing(site, sites, die, dx, dy, 0)
        points = []
        for left, low, right, high in sorted(contacts):
            count = max(1, math.ceil((high - low) / width - 1e-6))
            for index in range(count):
                y = min(low + width / 2 + index * width, high - width / 2)
                points.append((round((left + right) / 2, 4), round(y, 4)))
        found.append((site, points))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--offset", action="append", default=[], metavar="DX[,DY]",
                        help="bump offset against the block in um; default: 23 and 5 steps of 0.096 um either way in x")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump lattice pitch in um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump and pad size in um")
    parser.add_argument("--straps", type=int, default=2, help="whole straps of its own net that every bump must cover")
    parser.add_argument("--sources", action="append", default=[], metavar="NET=DX[,DY]",
                        help="print TOML power.sources for the net with its bumps moved by the offset")
    arguments = parser.parse_args()
    offsets = [tuple(float(value) for value in (text.split(",") + ["0"])[:2]) for text in arguments.offset]
    if not offsets:
        offsets = [(sign * steps * 0.096, 0.0) for steps in (5, 23) for sign in (1, -1)]

    try:
        die, ports, straps = read_def(arguments.def_file)
        sites, width = pads(die, ports, straps, arguments.pitch, arguments.pad)
    except (DefError, OSError, ValueError, IndexError, TypeError, KeyError) as error:
        print(f"bump offset: FAIL: the check could not run: {error}")
        return 1

    columns = len({site["column"] for site in sites})
    rows = len({site["row"] for site in sites})
    first = min(sites, key=lambda site: (site["row"], site["column"]))
    centre = ((first["square"][0] + first["square"][2]) / 2, (first["square"][1] + first["square"][3]) / 2)
    print(f"die {die[2] - die[0]:.3f} by {die[3] - die[1]:.3f} um, {columns} by {rows} pads of {arguments.pad:g} um on a {arguments.pitch:g} um lattice, "
          f"south-west pad {first['net']} at ({centre[0]:.3f}, {centre[1]:.3f}) um, {LAYER} straps {width:.3f} um wide")

    if arguments.sources:
        for request in arguments.sources:
            net, _, offset = request.partition("=")
            dx, dy = (float(value) for value in (offset.split(",") + ["0"])[:2])
            bumps = sources(sites, die, net, dx, dy, width)
            print(f"# {net}: {sum(len(points) for _, points in bumps)} points under its bumps moved by ({dx:g}, {dy:g}) um")
            print(f"sources.{net} = [")
            for site, points in bumps:
                print("    " + ", ".join(f'["{LAYER}", {x:g}, {y:g}]' for x, y in points) + f",  # column {site['column']}, row {site['row']}")
            print("]")
        return 0

    failures = 0
    for dx, dy in [(0.0, 0.0)] + offsets:
        nominal = {}
        worst = None
        for site in sites:
            problems, contacts = landing(site, sites, die, dx, dy, arguments.straps)
            landed = sum(area(contact) for contact in contacts)
            full = sum(area(shape) for shape in site["shapes"])
            share = landed / full if full else 0.0
            if worst is None or share < worst[0]:
                worst = (share, site)
            bump = moved(site["square"], dx, dy)
            clear = min(bump[0] - die[0], bump[1] - die[1], die[2] - bump[2], die[3] - bump[3])
            nominal[site["column"], site["row"]] = clear
            for problem in problems:
                failures += 1
                print(f"FAIL: offset ({dx:+.3f}, {dy:+.3f}) um: the {site['net']} bump of the pad at column {site['column']}, row {site['row']} {problem}")
        share, site = worst
        clear = min(nominal.values())
        edge = f"every bump {clear:.3f} um or more inside the die" if clear >= 0 else f"a bump {-clear:.3f} um outside the die"
        print(f"offset ({dx:+.3f}, {dy:+.3f}) um: least landing {share * 100:.1f}% of its pins ({site['net']}, column {site['column']}, row {site['row']}), {edge}")

    if not failures:
        low, high = tolerance(sites, die, arguments.straps)
        print(f"every bump lands whole on the die, on {arguments.straps} whole straps of its net and on no pin of the other net for x offsets from {low:+.3f} to {high:+.3f} um")
    print(f"bump offset: {'PASS' if not failures else 'FAIL'}")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
