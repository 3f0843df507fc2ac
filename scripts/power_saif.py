#!/usr/bin/env python3
"""SAIF of a window, from two SAIF files that share one end and differ by the window, and the activity of every
pin of a flat netlist's instances, each taken from the net that it connects to."""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\(|\)|[^\s()]+")
STATES = ("T0", "T1", "TZ", "TX", "TB", "TC")
NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]|\S")
DECLARATIONS = ("input", "output", "inout", "wire")


class SaifError(Exception):
    pass


def parse(path):
    """Returns the duration and {(scope, ..., net): {state: count}}."""
    if not path.is_file():
        raise SaifError(f"{path} not found")
    text = path.read_text()
    text = re.sub(r"//[^\n]*", "", text)
    tokens = TOKEN.findall(text)
    nets = {}
    duration = None
    scope = []
    stack = []
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "the end"
            raise SaifError(f"{path}: '{token}' expected at token {position}, found {found}")
        position += 1

    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            keyword = tokens[position + 1]
            if keyword == "INSTANCE":
                scope.append(tokens[position + 2])
                stack.append("INSTANCE")
                position += 3
            elif keyword == "NET":
                stack.append("NET")
                position += 2
            elif keyword == "DURATION":
                duration = int(tokens[position + 2])
                position += 3
                expect(")")
            elif stack and stack[-1] == "NET":
                name = keyword
                position += 2
                counts = {}
                while tokens[position] == "(":
                    state, value = tokens[position + 1], tokens[position + 2]
                    if state not in STATES:
                        raise SaifError(f"{path}: unknown state {state} of {'/'.join(scope + [name])}")
                    counts[state] = int(value)
                    position += 3
                    expect(")")
                expect(")")
                key = tuple(scope) + (name,)
                if key in nets:
                    raise SaifError(f"{path}: {'/'.join(key)} twice")
                nets[key] = counts
            else:
                # Header entries such as (SAIFVERSION "2.0") and the file's own opening
                stack.append(keyword)
                position += 2
        elif token == ")":
            if not stack:
                raise SaifError(f"{path}: unbalanced ')' at token {position}")
            if stack.pop() == "INSTANCE":
                scope.pop()
            position += 1
        else:
            position += 1
    if stack:
        raise SaifError(f"{path}: the file ends inside {stack[-1]}")
    if duration is None:
        raise SaifError(f"{path}: no DURATION")
    if not nets:
        raise SaifError(f"{path}: no net")
    return duration, nets


def write(path, duration, nets):
    tree = {"nets": [], "children": {}}
    for key in sorted(nets):
        node = tree
        for level in key[:-1]:
            node = node["children"].setdefault(level, {"nets": [], "children": {}})
        node["nets"].append((key[-1], nets[key]))

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )", "(TIMESCALE 1 ps)",
             f"(DURATION {duration})"]

    def emit(node):
        if node["nets"]:
            lines.append("(NET")
            for name, counts in node["nets"]:
                states = " ".join(f"({state} {counts[state]})" for state in STATES if state in counts)
                lines.append(f"({name} {states})")
            lines.append(")")
        for name, child in node["children"].items():
            lines.append(f"(INSTANCE {name}")
            emit(child)
            lines.append(")")

    emit(tree)
    lines.append(")")
    path.write_text("\n".join(lines) + "\n")


def unescape(name):
    """u_x\\.n\\[3\\] of a SAIF file and \\u_x.n[3] of a netlist are both u_x.n[3]."""
    return re.sub(r"\\(.)", r"\1", name)


def read_netlist(path):
    """Returns [(instance, pin, net)] of the only module in a flat netlist, bus pins bit by bit."""
    if not path.is_file():
        raise SaifError(f"{path} not found")
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = NETLIST_TOKEN.findall(text)
    modules = [i for i, token in enumerate(tokens) if token == "module"]
    if len(modules) != 1:
        raise SaifError(f"{path}: {len(modules)} modules, one expected")

    # Statements of the module, after its port list
    position = tokens.index(";", modules[0]) + 1
    statements = []
    current = []
    for token in tokens[position:]:
        if token == "endmodule":
            break
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    else:
        raise SaifError(f"{path}: no endmodule")

    widths = {}
    connections = []
    for statement in statements:
        where = " ".join(statement[:4])
        if statement[0] in DECLARATIONS:
            names = statement[1:]
            if names and names[0] == "[":
                if len(names) < 5 or names[2] != ":" or names[4] != "]":
                    raise SaifError(f"{path}: cannot read the range of '{where} ...'")
                bits = (int(names[1]), int(names[3]))
                names = names[5:]
            else:
                bits = None
            for name in names[::2]:
                widths[unescape(name)] = bits
            if names[1::2] and set(names[1::2]) != {","}:
                raise SaifError(f"{path}: cannot read '{where} ...'")
        elif statement[0] == "assign":
            continue
        else:
            connections.extend(read_instance(statement, widths, path))
    if not connections:
        raise SaifError(f"{path}: no instance")
    return connections


def read_instance(statement, widths, path):
    """MASTER NAME ( .PIN ( NET ) , ... ), where NET is a net, a bit of a bus, a whole bus or a concatenation."""
    where = " ".join(statement[:4])
    if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
        raise SaifError(f"{path}: cannot read '{where} ...'")
    instance = unescape(statement[1])
    body = statement[3:-1]
    pins = []
    position = 0
    while position < len(body):
        if body[position] == ",":
            position += 1
            continue
        if position + 2 >= len(body) or body[position] != "." or body[position + 2] != "(":
            raise SaifError(f"{path}: cannot read a pin of {instance}")
        pin = unescape(body[position + 1])
        end = body.index(")", position + 3) if ")" in body[position + 3:] else None
        expanded = expand(body[position + 3:end], widths) if end is not None else None
        if expanded is None:
            raise SaifError(f"{path}: cannot read pin {pin} of {instance}")
        nets, bus = expanded
        if bus:
            pins.extend((instance, f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets))
        else:
            pins.extend((instance, pin, net) for net in nets)
        position = end + 1
    return pins


def expand(tokens, widths):
    """The nets of a pin's connection, most significant first, and whether the pin is a bus, or None."""
    if not tokens:
        return [], False
    if tokens[0] == "{":
        if tokens[-1] != "}":
            return None
        nets = []
        part = []
        for token in tokens[1:-1] + [","]:
            if token != ",":
                part.append(token)
                continue
            bits = expand(part, widths)
            if bits is None or not bits[0]:
                return None
            nets.extend(bits[0])
            part = []
        return nets, True
    name = unescape(tokens[0])
    if len(tokens) == 4 and tokens[1] == "[" and tokens[2].isdigit() and tokens[3] == "]":
        return [f"{name}[{tokens[2]}]"], False
    if len(tokens) != 1 or not re.match(r"[A-Za-z_\\]", tokens[0]) or name not in widths:
        return None
    if widths[name] is None:
        return [name], False
    high, low = widths[name]
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)], True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("longer", type=Path, help="SAIF of the window and a stretch beside it")
    parser.add_argument("shorter", type=Path, help="SAIF of that stretch alone")
    parser.add_argument("output", type=Path)
    parser.add_argument("--scope", required=True, help="the design's scope in the files, such as algedi_sdc_tb/dut")
    parser.add_argument("--netlist", type=Path, required=True, help="the flat netlist that was simulated")
    parser.add_argument("--duration", type=int, required=True, help="the window's length in ps")
    parser.add_argument("--pins", type=Path, required=True,
                        help="activity of every connected pin of the netlist's instances: pin, toggles per ns, duty")
    args = parser.parse_args()

    try:
        longer_duration, longer = parse(args.longer)
        shorter_duration, shorter = parse(args.shorter)
        duration = longer_duration - shorter_duration
        if duration != args.duration:
            raise SaifError(f"the files differ by {duration} ps, not the window's {args.duration} ps")
        if longer.keys() != shorter.keys():
            raise SaifError(f"the two files name different nets ({len(longer)} against {len(shorter)})")
        window = {}
        for key, counts in longer.items():
            difference = {state: value - shorter[key].get(state, 0) for state, value in counts.items()}
            if any(value < 0 for value in difference.values()):
                raise SaifError(f"{'/'.join(key)} counts less in {args.longer.name} than in {args.shorter.name}")
            window[key] = difference
        connections = read_netlist(args.netlist)
    except SaifError as error:
        print(f"power_saif: FAIL: {error}")
        sys.exit(1)

    write(args.output, duration, window)
    toggling = sum(1 for counts in window.values() if counts.get("TC", 0) > 0)
    print(f"power_saif: {len(window)} nets, {toggling} toggling, window of {duration} ps")

    # Nets of the design's own scope
    scope = tuple(args.scope.split("/"))
    nets = {unescape(key[-1]): counts for key, counts in window.items() if key[:-1] == scope}
    if not nets:
        print(f"power_saif: FAIL: no net in scope {args.scope}")
        sys.exit(1)
    unknown_time = sum(counts.get("TX", 0) for counts in nets.values())
    partly_unknown = sum(1 for counts in nets.values() if counts.get("TX", 0) > 0)
    print(f"power_saif: {len(nets)} nets in {args.scope}, {partly_unknown} unknown for part of the window "
          f"({100.0 * unknown_time / (len(nets) * duration):.2f}% of net time)")

    # A pin takes its net's toggles over the window and its share of the known time at 1. A net that is unknown
    # for the whole window gives the timer nothing to use, so it fails the run.
    missing = []
    never_known = []
    rows = 0
    with args.pins.open("w") as handle:
        for instance, pin, net in connections:
            counts = nets.get(net)
            if counts is None:
                missing.append(net)
                continue
            known = counts.get("T0", 0) + counts.get("T1", 0)
            if known == 0:
                never_known.append(net)
                continue
            density = counts.get("TC", 0) / (duration / 1000.0)
            duty = counts.get("T1", 0) / known
            handle.write(f"{instance}/{pin}\t{density:.6g}\t{duty:.6g}\n")
            rows += 1
    if missing:
        print(f"power_saif: FAIL: pins on nets that {args.longer.name} lacks: {len(missing)}, first {missing[0]}")
        sys.exit(1)
    if never_known:
        print(f"power_saif: FAIL: pins on nets unknown for the whole window: {len(never_known)}, "
              f"first {never_known[0]}")
        sys.exit(1)
    print(f"power_saif: {rows} pins of {len({row[0] for row in connections})} instances to {args.pins}")


if __name__ == "__main__":
    main()
