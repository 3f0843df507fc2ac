#!/usr/bin/env python3
"""Compares an ECO's final DEF with the released one: cells, pins, supply wires and every net's wiring."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# Layers that a metal-only ECO of this block must leave as released: the top metals and their vias
HELD_LAYERS = ("M8", "M9", "V7", "V8", "Pad", "V9")


class DefError(Exception):
    pass


def sections(path):
    """Header text, and the statements of each section by name."""
    lines = Path(path).read_text().splitlines()
    header = []
    found = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"(COMPONENTS|PINS|SPECIALNETS|NETS|VIAS|NONDEFAULTRULES|BLOCKAGES|REGIONS|GROUPS) (\d+) ;", line)
        if not match:
            if not line.startswith("#"):
                header.append(line)
            index += 1
            continue
        name = match[1]
        statements = {}
        index += 1
        while lines[index].strip() != f"END {name}":
            first = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            text = " ".join(part.strip() for part in lines[first:index + 1])
            key = text.split()[1]
            if key in statements:
                raise DefError(f"{path}: {name} has {key} twice")
            statements[key] = text
            index += 1
        if len(statements) != int(match[2]):
            raise DefError(f"{path}: {name} says {match[2]} statements and holds {len(statements)}")
        found[name] = statements
        index += 1
    return header, found


def component(text):
    match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
    if not match:
        raise DefError(f"component not read: {text[:100]}")
    return match[2], match[3], (int(match[4]), int(match[5])), match[6]


def net_parts(text):
    """Pins, and the routing as a multiset of elements, of one NETS statement."""
    body = text[2:].rstrip(";").strip()
    pins_text, _, rest = body.partition("+")
    pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pins_text))
    routing = ""
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) (.*?)(?=\s\+ [A-Z]|$)", " " + body)
    if match:
        routing = match[2]
    elements = [" ".join(part.split()) for part in re.split(r"\bNEW\b", routing) if part.strip()]
    return pins, Counter(elements)


def element_kind(element, vias):
    """What a routing element adds: ('wire', layer), ('patch', layer) or ('via', name), and its layers."""
    tokens = element.split()
    for token in tokens:
        if token in vias:
            return ("via", token), vias[token] | {tokens[0]}
    if "RECT" in tokens and element.count("(") == 2:
        return ("patch", tokens[0]), {tokens[0]}
    return ("wire", tokens[0]), {tokens[0]}


def segment_length(element):
    points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", element)
    length = 0
    previous = None
    for x, y in points:
        if previous is None:
            previous = (int(x), int(y))
            continue
        point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
        length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
        previous = point
    return length


def via_layers(tech_lef, def_vias):
    """Layers of every via that the LEF or the DEF defines."""
    vias = {}
    text = Path(tech_lef).read_text()
    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, flags=re.M | re.S):
        vias[name] = set(re.findall(r"LAYER (\S+) ;", body))
    for name, statement in def_vias.items():
        layers = set(re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)[0]) if "+ LAYERS" in statement else set()
        layers.update(re.findall(r"\+ RECT (\S+)", statement))
        vias[name] = layers
    return vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released")
    parser.add_argument("eco")
    parser.add_argument("--changed", required=True, help="changed nets, one a line (first column)")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    failures = []
    lines = []
    try:
        released_header, released = sections(arguments.released)
        eco_header, eco = sections(arguments.eco)
        changed = {line.split("\t")[0] for line in Path(arguments.changed).read_text().splitlines() if line.strip()}

        # Outline, rows and tracks
        if released_header != eco_header:
            failures.append("die, rows, tracks or grid differ from the released DEF")

        # Cells
        before = {name: component(text) for name, text in released["COMPONENTS"].items()}
        after = {name: component(text) for name, text in eco["COMPONENTS"].items()}
        added = sorted(set(after) - set(before))
        removed = sorted(set(before) - set(after))
        moved = sorted(name for name in set(before) & set(after) if before[name][1:] != after[name][1:])
        resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
        lines.append(f"cells: {len(after)}, added {len(added)}, removed {len(removed)}, moved {len(moved)}, resized {len(resized)}")
        for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
            if names:
                failures.append(f"{len(names)} cells {label}, first {names[0]}")

        # Pins and supply wires
        # Reading a DEF marks each port of a special net SPECIAL, which the released database did not, so
        # the flag is left out of the comparison and counted.
        flagged = sum(1 for name, text in eco["PINS"].items()
                      if " + SPECIAL" in text and " + SPECIAL" not in released["PINS"].get(name, ""))
        eco["PINS"] = {name: text.replace(" + SPECIAL", "") for name, text in eco["PINS"].items()}
        released["PINS"] = {name: text.replace(" + SPECIAL", "") for name, text in released["PINS"].items()}
        if released["PINS"] != eco["PINS"]:
            failures.append("port pins differ from the released DEF")
        if released["SPECIALNETS"] != eco["SPECIALNETS"]:
            differing = sorted(name for name in set(released["SPECIALNETS"]) | set(eco["SPECIALNETS"])
                               if released["SPECIALNETS"].get(name) != eco["SPECIALNETS"].get(name))
            failures.append(f"supply nets differ from the released DEF: {' '.join(differing)}")
        lines.append(f"pins: {len(eco['PINS'])} as released" if released["PINS"] == eco["PINS"] else "pins: changed")
        if flagged:
            lines.append(f"note: {flagged} ports of special nets carry the SPECIAL flag that reading the DEF sets")
        lines.append("supply wires (every M8 and M9 shape among them): as released"
                     if released["SPECIALNETS"] == eco["SPECIALNETS"] else "supply wires: changed")

        # Vias
        new_vias = sorted(set(eco.get("VIAS", {})) - set(released.get("VIAS", {})))
        changed_vias = sorted(name for name in set(eco.get("VIAS", {})) & set(released.get("VIAS", {}))
                              if eco["VIAS"][name] != released["VIAS"][name])
        if changed_vias:
            failures.append(f"via definitions changed: {' '.join(changed_vias)}")
        vias = via_layers(arguments.tech_lef, eco.get("VIAS", {}))

        # Nets
        rerouted = []
        layers = Counter()
        kinds = Counter()
        lengths = Counter()
        new_nets = sorted(set(eco["NETS"]) - set(released["NETS"]))
        gone = sorted(set(released["NETS"]) - set(eco["NETS"]))
        if gone:
            failures.append(f"{len(gone)} released nets are gone, first {gone[0]}")
        for name in sorted(set(eco["NETS"])):
            eco_pins, eco_wiring = net_parts(eco["NETS"][name])
            if name in released["NETS"]:
                released_pins, released_wiring = net_parts(released["NETS"][name])
                if eco_pins == released_pins and eco_wiring == released_wiring:
                    continue
            rerouted.append(name)
            if name not in changed:
                failures.append(f"net {name} differs from the released DEF but is not a changed net")
                continue
            for element in eco_wiring.elements():
                kind, element_layers = element_kind(element, vias)
                kinds[kind] += 1
                if kind[0] == "wire":
                    lengths[kind[1]] += segment_length(element)
                for layer in element_layers:
                    layers[layer] += 1
        missing = sorted(changed - set(rerouted))
        for name in missing:
            lines.append(f"note: changed net {name} has its released wiring and pins")
        held = sorted(layer for layer in layers if layer in HELD_LAYERS)
        if held:
            failures.append(f"new wires on {' '.join(held)}")
        lines.append(f"nets: {len(eco['NETS'])}, {len(new_nets)} new, {len(rerouted)} rerouted")
        lines.append("rerouted: " + " ".join(name.replace("\\", "") for name in rerouted))
        for kind, label in (("wire", "wire segments"), ("patch", "patches"), ("via", "vias")):
            found = sorted((name, count) for (what, name), count in kinds.items() if what == kind)
            lines.append(f"new {label}: " + (" ".join(f"{name} {count}" for name, count in found) or "none"))
        lines.append("new wire length: " + " ".join(f"{layer} {length / 1000:.1f} um" for layer, length in sorted(lengths.items())))
        lines.append("layers touched by the new wiring: " + " ".join(sorted(layers)))
        lines.append(f"new via definitions: {len(new_vias)}" + (f" ({' '.join(new_vias)})" if new_vias else ""))
    except (DefError, OSError, KeyError) as error:
        failures.append(f"the comparison could not run: {error}")

    for failure in failures:
        lines.append(f"FAIL: {failure}")
    lines.append(f"eco compare: {'FAIL' if failures else 'PASS'}")
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
