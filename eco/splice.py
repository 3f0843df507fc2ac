#!/usr/bin/env python3
"""Puts the wiring of the changed nets, routed in a scratch session, into the patched DEF."""

import argparse
import re
import sys
from pathlib import Path


class SpliceError(Exception):
    pass


def section(lines, name):
    """First and last line index of a DEF section, its header and END line included."""
    start = next((index for index, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line)), None)
    if start is None:
        raise SpliceError(f"no {name} section")
    end = next((index for index in range(start, len(lines)) if lines[index].strip() == f"END {name}"), None)
    if end is None:
        raise SpliceError(f"{name} section is not closed")
    return start, end


def statements(lines, start, end):
    """Statements of a section by name: (first line, last line)."""
    found = {}
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.lstrip().startswith("- "):
            raise SpliceError(f"line {index + 1} starts no statement: {line[:80]}")
        name = line.split()[1]
        last = index
        while not lines[last].rstrip().endswith(";"):
            last += 1
            if last >= end:
                raise SpliceError(f"statement {name} is not closed")
        if name in found:
            raise SpliceError(f"{name} is given twice")
        found[name] = (index, last)
        index = last + 1
    return found


def connections(text):
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("changed")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        patched = Path(arguments.patched).read_text().splitlines()
        routed = Path(arguments.routed).read_text().splitlines()
        changed = [line.split("\t")[0] for line in Path(arguments.changed).read_text().splitlines() if line.strip()]

        # Nets
        net_start, net_end = section(patched, "NETS")
        patched_nets = statements(patched, net_start, net_end)
        routed_start, routed_end = section(routed, "NETS")
        routed_nets = statements(routed, routed_start, routed_end)
        replacement = {}
        unrouted = []
        for name in changed:
            if name not in patched_nets or name not in routed_nets:
                raise SpliceError(f"changed net {name} is missing from the {'patched' if name not in patched_nets else 'routed'} DEF")
            first, last = patched_nets[name]
            old = "\n".join(patched[first:last + 1])
            first, last = routed_nets[name]
            new = routed[first:last + 1]
            if connections(old) != connections("\n".join(new)):
                raise SpliceError(f"net {name} has other pins in the routed DEF")
            if "ROUTED" not in "\n".join(new) and len(connections(old)) > 1:
                unrouted.append(name)
            replacement[patched_nets[name][0]] = (patched_nets[name][1], new)
        if unrouted:
            raise SpliceError(f"{len(unrouted)} changed nets have no wires: {' '.join(unrouted[:10])}")

        # Vias that the router made
        via_start, via_end = section(patched, "VIAS")
        patched_vias = statements(patched, via_start, via_end)
        routed_via_start, routed_via_end = section(routed, "VIAS")
        routed_vias = statements(routed, routed_via_start, routed_via_end)
        added_vias = []
        for name, (first, last) in routed_vias.items():
            if name not in patched_vias:
                added_vias.extend(routed[first:last + 1])
            elif patched[patched_vias[name][0]:patched_vias[name][1] + 1] != routed[first:last + 1]:
                raise SpliceError(f"via {name} differs between the two DEFs")

        output = []
        index = 0
        while index < len(patched):
            if index == via_start and added_vias:
                output.append(f"VIAS {len(patched_vias) + len([line for line in added_vias if line.lstrip().startswith('- ')])} ;")
            elif index == via_end:
                output.extend(added_vias)
                output.append(patched[index])
            elif index in replacement:
                last, new = replacement[index]
                output.extend(new)
                index = last + 1
                continue
            else:
                output.append(patched[index])
            index += 1
    except (SpliceError, OSError) as error:
        print(f"FAIL: splice: {error}", file=sys.stderr)
        return 1

    Path(arguments.out).write_text("\n".join(output) + "\n")
    print(f"splice: {len(replacement)} nets spliced, {len(added_vias)} via lines added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
