#!/usr/bin/env python3
"""M7 shapes of a routed DEF against the tracks reserved for the shader-array bus."""

import argparse
import os
import re
import sys
from pathlib import Path

LAYER = "M7"
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
SKIPPED = ("USE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "FREQUENCY",
           "VOLTAGE", "TAPERRULE", "COMPONENTPIN")


class DefError(Exception):
    pass


def read_tech(path):
    """Width, spacing and pitch of M7 in um, and the M7 rectangles of the LEF's vias."""
    text = Path(path).read_text()
    layer = re.search(rf"^LAYER {LAYER}\s*\n(.*?)^END {LAYER}", text, flags=re.M | re.S)
    if not layer:
        raise DefError(f"{path} has no layer {LAYER}")
    rule = {key: float(re.search(rf"^\s*{key}\s+([\d.]+)\s*;", layer[1], flags=re.M)[1]) for key in ("WIDTH", "SPACING", "PITCH")}
    vias = {}
    for name, body in re.findall(r"^VIA (\w+).*?\n(.*?)^END \1", text, flags=re.M | re.S):
        shapes = []
        for layer_name, rects in re.findall(r"LAYER (\w+) ;\s*((?:RECT[^;]*;\s*)+)", body):
            if layer_name == LAYER:
                for rect in re.findall(r"RECT ([-\d.\s]+);", rects):
                    shapes.append(tuple(float(value) for value in rect.split()))
        vias[name] = shapes
    return rule, vias


def statements(section):
    for statement in section.split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if tokens and tokens[0] == "-":
            yield tokens


def section_of(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END {name}", text, flags=re.M | re.S)
    return match[1] if match else ""


def generated_via(tokens, scale):
    """M7 rectangles of a via from the DEF's VIAS section, in um."""
    fields = {}
    rects = []
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"via {tokens[1]}: unexpected '{tokens[index]}'")
        key = tokens[index + 1]
        if key == "RECT":
            layer = tokens[index + 2]
            values = [float(value) / scale for value in tokens[index + 3:index + 11] if value not in "()"]
            if layer == LAYER:
                rects.append(tuple(values))
            index += 11
            continue
        end = index + 2
        while end < len(tokens) and tokens[end] != "+":
            end += 1
        fields[key] = tokens[index + 2:end]
        index = end
    if "VIARULE" in fields:
        unknown = set(fields) - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"}
        if unknown:
            raise DefError(f"via {tokens[1]} has {', '.join(sorted(unknown))}, which this check does not read")
        bottom, _, top = fields["LAYERS"]
        cut_x, cut_y = (float(value) / scale for value in fields["CUTSIZE"])
        space_x, space_y = (float(value) / scale for value in fields["CUTSPACING"])
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        enclosure = [float(value) / scale for value in fields["ENCLOSURE"]]
        origin = [float(value) / scale for value in fields.get("ORIGIN", ["0", "0"])]
        offset = [float(value) / scale for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        for layer, (enclosure_x, enclosure_y), (shift_x, shift_y) in ((bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
            if layer == LAYER:
                x = origin[0] + shift_x
                y = origin[1] + shift_y
                rects.append((x - half_x - enclosure_x, y - half_y - enclosure_y, x + half_x + enclosure_x, y + half_y + enclosure_y))
    return rects


def orient(rect, orientation):
    x1, y1, x2, y2 = rect
    if orientation in ("E", "W", "FE", "FW"):
        x1, y1, x2, y2 = y1, x1, y2, x2
    if orientation in ("S", "FN", "W", "FW"):
        x1, x2 = -x2, -x1
    if orientation in ("S", "FS", "E", "FW"):
        y1, y2 = -y2, -y1
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def wiring_shapes(tokens, scale, width, vias, special):
    """M7 rectangles (um) of one ROUTED, FIXED, COVER or NOSHIELD group and its NEW parts."""
    shapes = []
    parts = []
    for token in tokens:
        if token == "NEW":
            parts.append([])
        elif parts:
            parts[-1].append(token)
        else:
            parts = [[token]]
    for part in parts:
        layer = part[0]
        index = 1
        wire_width = width.get(layer)
        if special:
            wire_width = float(part[1]) / scale
            index = 2
        points = []
        while index < len(part):
            token = part[index]
            if token == "(":
                close = part.index(")", index)
                values = part[index + 1:close]
                x = points[-1][0] if values[0] == "*" else float(values[0]) / scale
                y = points[-1][1] if values[1] == "*" else float(values[1]) / scale
                extension = float(values[2]) / scale if len(values) > 2 else None
                points.append((x, y, extension))
                index = close + 1
            elif token in ("STYLE", "MASK", "TAPER"):
                index += 1 if token == "TAPER" else 2
            elif token == "VIRTUAL":
                close = part.index(")", index)
                index = close + 1
            elif token == "RECT":
                close = part.index(")", index)
                values = [float(value) / scale for value in part[index + 2:close]]
                if layer == LAYER and points:
                    x, y, _ = points[-1]
                    shapes.append((x + values[0], y + values[1], x + values[2], y + values[3]))
                index = close + 1
            elif token in vias:
                orientation = "N"
                if index + 1 < len(part) and part[index + 1] in ORIENTATIONS:
                    orientation = part[index + 1]
                    index += 1
                if not points:
                    raise DefError(f"via {token} without a point")
                x, y, _ = points[-1]
                for rect in vias[token]:
                    box = orient(rect, orientation)
                    shapes.append((x + box[0], y + box[1], x + box[2], y + box[3]))
                index += 1
            else:
                raise DefError(f"unread wiring token '{token}' on {layer}")
        if layer != LAYER:
            continue
        if wire_width is None:
            raise DefError(f"no width for {layer}")
        for (x1, y1, extension1), (x2, y2, extension2) in zip(points, points[1:]):
            half = wire_width / 2
            end1 = half if extension1 is None or special else extension1
            end2 = half if extension2 is None or special else extension2
            if x1 == x2:
                low, high = sorted([(y1, end1), (y2, end2)])
                shapes.append((x1 - half, low[0] - low[1], x1 + half, high[0] + high[1]))
            else:
                low, high = sorted([(x1, end1), (x2, end2)])
                shapes.append((low[0] - low[1], y1 - half, high[0] + high[1], y1 + half))
    return shapes


def net_shapes(tokens, scale, width, vias, special, rules):
    """The net's name, whether it is a supply, and its M7 rectangles."""
    # Shape, style and mask tags inside a special route only annotate it.
    plain = []
    index = 2
    while index < len(tokens):
        if tokens[index] == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
            index += 3
            continue
        plain.append(tokens[index])
        index += 1
    groups = []
    for token in plain:
        if token == "+":
            groups.append([])
        elif groups:
            groups[-1].append(token)
    use = "SIGNAL"
    layer_width = dict(width)
    shapes = []
    for group in groups:
        key = group[0]
        if key == "USE":
            use = group[1]
        elif key == "NONDEFAULTRULE":
            layer_width.update(rules.get(group[1], {}))
    for group in groups:
        key = group[0]
        if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            shapes += wiring_shapes(group[1:], scale, layer_width, vias, special)
        elif key == "RECT" and special:
            values = [float(value) / scale for value in group[2:] if value not in "()"]
            if group[1] == LAYER:
                shapes.append(tuple(values[:4]))
        elif key == "POLYGON" and special:
            values = [float(value) / scale for value in group[2:] if value not in "()"]
            if group[1] == LAYER:
                shapes.append((min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])))
        elif key == "VIA" and special:
            name = group[1]
            orientation = group[2] if group[2] in ORIENTATIONS else "N"
            values = [float(value) / scale for value in group[2:] if value not in "()" and value not in ORIENTATIONS]
            for x, y in zip(values[0::2], values[1::2]):
                for rect in vias.get(name, []):
                    box = orient(rect, orientation)
                    shapes.append((x + box[0], y + box[1], x + box[2], y + box[3]))
        elif key in ("SUBNET", "SHIELD"):
            raise DefError(f"net {tokens[1]} has {key}, which this check does not read")
        elif key not in SKIPPED and key not in ("USE", "NONDEFAULTRULE"):
            raise DefError(f"net {tokens[1]} has '+ {key}', which this check does not read")
    return tokens[1], use in ("POWER", "GROUND"), shapes


def reserved_tracks(rule, west, arguments):
    """A function giving the reserved tracks within the keep-out of a box, the first track and the keep-out."""
    keep = rule["WIDTH"] / 2 + rule["SPACING"]
    first = west + arguments.offset
    period = arguments.period
    if abs(period - 3 * rule["PITCH"]) > 1e-6:
        raise DefError(f"period {period} um is not three M7 pitches ({rule['PITCH']} um)")

    def hits(box):
        index = int((box[0] - keep - first) // period)
        found = []
        while first + index * period < box[2] + keep:
            track = first + index * period
            if box[0] < track + keep - 1e-6 and box[2] > track - keep + 1e-6:
                found.append(track)
            index += 1
        return found

    return hits, first, keep


def lef_shapes(text):
    """Each macro's name, its west edge and its M7 rectangles (um), each with what owns it."""
    tokens = re.sub(r"#[^\n]*", "", text).split()
    macros = []
    index = 0

    def statement():
        nonlocal index
        end = tokens.index(";", index)
        words = tokens[index:end]
        index = end + 1
        return words

    while index < len(tokens):
        if tokens[index] != "MACRO":
            index += 1
            continue
        name = tokens[index + 1]
        index += 2
        west = 0.0
        size = False
        shapes = []
        owner = None
        port = False
        layer = None
        while True:
            if index >= len(tokens):
                raise DefError(f"macro {name} has no END")
            word = tokens[index]
            if word == "END":
                if index + 1 < len(tokens) and tokens[index + 1] == name and owner is None:
                    index += 2
                    break
                if port:
                    port = False
                    index += 1
                elif owner == "obstruction":
                    owner = None
                    index += 1
                elif owner and tokens[index + 1] == owner.split(" ", 1)[1]:
                    owner = None
                    index += 2
                else:
                    raise DefError(f"macro {name}: unexpected END {tokens[index + 1]}")
            elif word == "PIN":
                owner = f"pin {tokens[index + 1]}"
                index += 2
            elif word == "PORT":
                port = True
                index += 1
            elif word == "OBS":
                owner = "obstruction"
                layer = None
                index += 1
            else:
                words = statement()
                if word == "SIZE":
                    size = True
                elif word == "ORIGIN":
                    west = -float(words[1])
                elif word == "LAYER":
                    layer = words[1]
                elif word in ("RECT", "POLYGON", "PATH", "VIA") and layer == LAYER and owner and (port or owner == "obstruction"):
                    values = words[1:]
                    if values[:1] == ["MASK"]:
                        values = values[2:]
                    if word in ("PATH", "VIA") or values[:1] == ["ITERATE"]:
                        raise DefError(f"{owner} has an M7 {word}, which this check does not read")
                    numbers = [float(value) for value in values]
                    box = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                    shapes.append((owner, box))
        if not size:
            raise DefError(f"macro {name} has no SIZE")
        macros.append((name, west, shapes))
    if not macros:
        raise DefError("the abstract has no macro")
    return macros


def check_abstract(arguments):
    rule, _ = read_tech(arguments.tech)
    macros = lef_shapes(Path(arguments.def_file).read_text())
    failures = []
    for name, west, shapes in macros:
        hits, first, keep = reserved_tracks(rule, west, arguments)
        counts = {"obstruction": 0, "pin": 0}
        for owner, box in shapes:
            counts["obstruction" if owner == "obstruction" else "pin"] += 1
            for track in hits(box):
                failures.append(f"{name} {owner}: M7 shape x {box[0]:.3f} to {box[2]:.3f} um on the reserved track at {track:.3f} um")
        print(f"{name}: M7 reserved tracks from x = {first:.3f} um every {arguments.period:.3f} um, kept {keep:.3f} um clear on each side")
        print(f"{name}: M7 shapes: {counts['obstruction']} obstruction, {counts['pin']} pin")
    for failure in failures[:20]:
        print(f"FAIL: {failure}")
    if len(failures) > 20:
        print(f"FAIL: {len(failures) - 20} more shapes on reserved tracks")
    return not failures


def check(arguments):
    rule, vias = read_tech(arguments.tech)
    text = Path(arguments.def_file).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(value) / scale for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    for tokens in statements(section_of(text, "VIAS")):
        vias[tokens[1]] = generated_via(tokens, scale)
    rules = {}
    for tokens in statements(section_of(text, "NONDEFAULTRULES")):
        for index, token in enumerate(tokens):
            if token == "LAYER" and tokens[index + 1] == LAYER and tokens[index + 2] == "WIDTH":
                rules[tokens[1]] = {LAYER: float(tokens[index + 3]) / scale}

    width = {LAYER: rule["WIDTH"]}
    hits, first, keep = reserved_tracks(rule, die[0], arguments)
    period = arguments.period

    counts = {"signal": 0, "supply": 0}
    failures = []
    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        for tokens in statements(section_of(text, section)):
            name, supply, shapes = net_shapes(tokens, scale, width, vias, special, rules)
            kind = "supply" if supply else "signal"
            for box in shapes:
                counts[kind] += 1
                for track in hits(box):
                    failures.append(f"{kind} net {name}: M7 shape x {box[0]:.3f} to {box[2]:.3f} um on the reserved track at {track:.3f} um")

    for tokens in statements(section_of(text, "PINS")):
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\w+)", " ".join(tokens))
        for match in re.finditer(rf"\+ LAYER {LAYER} (?:\+ \w+ \S+ )?\( (\S+) (\S+) \) \( (\S+) (\S+) \)", " ".join(tokens)):
            if not place:
                raise DefError(f"pin {tokens[1]} has an M7 shape but no placement")
            box = orient([float(value) / scale for value in match.groups()], place[3])
            x = float(place[1]) / scale
            y = float(place[2]) / scale
            counts["signal"] += 1
            for track in hits((x + box[0], y + box[1], x + box[2], y + box[3])):
                failures.append(f"pin {tokens[1]}: M7 shape on the reserved track at {track:.3f} um")

    print(f"M7 reserved tracks from x = {first:.3f} um every {period:.3f} um, kept {keep:.3f} um clear on each side")
    print(f"M7 shapes: {counts['signal']} signal, {counts['supply']} supply")
    for failure in failures[:20]:
        print(f"FAIL: {failure}")
    if len(failures) > 20:
        print(f"FAIL: {len(failures) - 20} more shapes on reserved tracks")
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed DEF, or with --abstract the block's LEF abstract")
    parser.add_argument("--abstract", action="store_true", help="read a LEF abstract: its obstructions and pins")
    parser.add_argument("--tech", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    parser.add_argument("--period", type=float, default=0.192, help="reservation period in um")
    parser.add_argument("--offset", type=float, default=0.144, help="first reserved track from the die's west edge, in um")
    arguments = parser.parse_args()
    try:
        passed = check_abstract(arguments) if arguments.abstract else check(arguments)
    except (DefError, OSError, ValueError, IndexError, TypeError, KeyError) as error:
        print(f"M7 reservation: FAIL: the check could not run: {error}")
        return 1
    print(f"M7 reservation: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
