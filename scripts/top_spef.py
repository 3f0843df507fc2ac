#!/usr/bin/env python3
"""Parasitics of a top's nets that join the block's ports, from the block's own SPEF.

Read with -path, the block's SPEF annotates the nets inside each copy, but a net that reaches a port is
then a hierarchical net of the top's own net, and the timer leaves the top's net without parasitics.
The port's wire inside the block then counts as nothing, up to 45 ps on a long input net at FF. This
writes a SPEF of the top's nets in which each holds the port nets of the copies that it joins, with
the copies' instance and node names, and the block's coupling capacitance counted to ground as the
timer counts it.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\((\w+)\)")
NODE_OFFSET = {"a": 1_000_000, "b": 2_000_000}


def fail(message):
    print(f"top spef: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def copies(netlist, top, block):
    """Each copy's letter, instance name and port-to-net map, from the top's netlist."""
    text = Path(netlist).read_text()
    found = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell != block:
            continue
        match = re.fullmatch(r"u_copy_([ab])", name)
        if not match:
            fail(f"instance {name} of {block} is not u_copy_a or u_copy_b")
        found[match.group(1)] = (name, dict(CONNECTION.findall(body)))
    if sorted(found) != ["a", "b"]:
        fail(f"{netlist} holds copies {sorted(found)} of {block}, not a and b")
    if f"module {top}" not in text:
        fail(f"{netlist} has no module {top}")
    return found


def top_ports(netlist):
    text = Path(netlist).read_text()
    ports = set()
    for name in re.findall(r"^\s*(?:input|output)\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", text, re.M):
        ports.add(name)
    return ports


def read_spef(path):
    """Header lines, name map, port directions and the D_NET blocks of the block's SPEF."""
    lines = Path(path).read_text().splitlines()
    header, names, ports, nets = [], {}, {}, {}
    section = "header"
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("*NAME_MAP"):
            section = "names"
        elif line.startswith("*PORTS"):
            section = "ports"
        elif line.startswith("*D_NET"):
            words = line.split()
            body = []
            index += 1
            while index < len(lines) and not lines[index].startswith("*END"):
                body.append(lines[index])
                index += 1
            if index == len(lines):
                fail(f"{path}: D_NET {words[1]} has no *END")
            nets[words[1]] = body
            section = "nets"
        elif section == "header" and line.strip():
            header.append(line)
        elif section == "names" and line.strip():
            key, name = line.split(maxsplit=1)
            names[key] = name.strip()
        elif section == "ports" and line.strip():
            words = line.split()
            ports[words[0]] = words[1]
        index += 1
    for key in ("*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []"):
        if key not in header:
            fail(f"{path}: header lacks '{key}'")
    return header, names, ports, nets


def plain(name):
    """A SPEF name without its escapes, to compare with a Verilog port bit."""
    return re.sub(r"\\(.)", r"\1", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef", help="the block's SPEF")
    parser.add_argument("netlist", help="the top's netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    header, names, ports, nets = read_spef(args.spef)
    instances = copies(args.netlist, args.top, args.block)
    outside = top_ports(args.netlist)

    def resolve(token):
        return names.get(token, token)

    # Top net of each copy's port bit
    members = defaultdict(list)
    unwired = []
    # The net of each port, from the port connections of the nets: a port's net can carry another name.
    keys = {}
    for key, body in nets.items():
        for line in body:
            if line.startswith("*P "):
                keys[plain(resolve(line.split()[1]))] = key
    for name, direction in ports.items():
        port = plain(resolve(name))
        key = keys.get(port)
        match = re.fullmatch(r"(\w+)(\[\d+\])?", port)
        if not match:
            fail(f"port {port} of the SPEF is no Verilog port or bit")
        base, bit = match.group(1), match.group(2) or ""
        if key not in nets:
            # An unread input has no wire in the block.
            unwired.append(port)
            continue
        for letter, (name, connections) in instances.items():
            if base not in connections:
                fail(f"{name} leaves port {base} unconnected")
            members[connections[base] + bit].append((letter, name, key, direction, port))

    out = []
    out.extend(f'*DESIGN "{args.top}"' if line.startswith("*DESIGN ") else line for line in header)
    out.append("")
    count = 0
    for net in sorted(members):
        base = net.split("[")[0]
        is_port = base in outside
        join = net if is_port else f"{net}:1"
        conns, caps, resistors = [], defaultdict(float), []
        if is_port:
            kinds = {member[3] for member in members[net]}
            # A top input drives the copies' inputs, and a top output is driven by a copy's output.
            conns.append(f"*P {net} {'I' if 'I' in kinds else 'O'}")

        for letter, name, key, _, port_name in members[net]:
            offset = NODE_OFFSET[letter]

            pins = {line.split()[1] for line in nets[key] if line.startswith("*I ")}
            own_ports = {plain(resolve(line.split()[1])) for line in nets[key] if line.startswith("*P ")}

            def is_mine(token):
                if token in pins:
                    return True
                if ":" in token:
                    return token.rsplit(":", 1)[0] == key
                return plain(resolve(token)) in own_ports or token == key

            def node(token):
                if ":" in token:
                    owner, suffix = token.rsplit(":", 1)
                    if owner == key:
                        return f"{net}:{offset + int(suffix)}"
                    return f"{name}/{resolve(owner)}:{suffix}"
                if plain(resolve(token)) == port_name:
                    return join
                if is_mine(token):
                    fail(f"net {resolve(key)} joins another port {resolve(token)} besides {port_name}")
                fail(f"node {token} of port net {resolve(key)} is neither a node nor the port")

            section = None
            for line in nets[key]:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("*CONN", "*CAP", "*RES"):
                    section = words[0]
                    continue
                if section == "*CONN":
                    if words[0] == "*P":
                        continue
                    if words[0] != "*I":
                        fail(f"unread connection line in {resolve(key)}: {line}")
                    conns.append(" ".join(["*I", node(words[1])] + words[2:]))
                elif section == "*CAP":
                    if len(words) == 3:
                        caps[node(words[1])] += float(words[2])
                    elif len(words) == 4:
                        # Coupling to another net counts to ground on this net's node.
                        mine = [token for token in words[1:3] if is_mine(token)]
                        if len(mine) != 1:
                            fail(f"coupling line in {resolve(key)} joins {len(mine)} of its own nodes: {line}")
                        caps[node(mine[0])] += float(words[3])
                    else:
                        fail(f"unread capacitance line in {resolve(key)}: {line}")
                elif section == "*RES":
                    if len(words) != 4:
                        fail(f"unread resistance line in {resolve(key)}: {line}")
                    resistors.append((node(words[1]), node(words[2]), words[3]))
                else:
                    fail(f"line outside a section in {resolve(key)}: {line}")

        total = sum(caps.values())
        out.append(f"*D_NET {net} {total:.6g}")
        out.append("*CONN")
        out.extend(conns)
        out.append("*CAP")
        out.extend(f"{number} {name} {value:.6g}" for number, (name, value) in enumerate(sorted(caps.items()), 1))
        out.append("*RES")
        out.extend(f"{number} {a} {b} {value}" for number, (a, b, value) in enumerate(resistors, 1))
        out.append("*END")
        out.append("")
        count += 1

    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"top spef: {count} nets of {args.top} from {len(ports) - len(unwired)} wired ports of {args.block} "
          f"in each copy; {len(unwired)} ports without a wire: {' '.join(sorted(unwired)[:20])}")


if __name__ == "__main__":
    main()
