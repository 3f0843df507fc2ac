#!/usr/bin/env python3
"""SAIF of a window, from two SAIF files that both count from time 0 to either end of it."""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\(|\)|[^\s()]+")
STATES = ("T0", "T1", "TZ", "TX", "TB", "TC")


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", type=Path, help="SAIF from 0 to the start of the window")
    parser.add_argument("end", type=Path, help="SAIF from 0 to the end of the window")
    parser.add_argument("output", type=Path)
    parser.add_argument("--scope", required=True, help="the design's scope in the files, such as TOP/algedi_sdc_tb/dut")
    parser.add_argument("--pins", type=Path, required=True,
                        help="activity of every pin of the design's leaf instances: pin, toggles per ns, duty")
    args = parser.parse_args()

    try:
        start_duration, start = parse(args.start)
        end_duration, end = parse(args.end)
        if end_duration <= start_duration:
            raise SaifError(f"window of {end_duration - start_duration} ps")
        if start.keys() != end.keys():
            raise SaifError(f"the two files name different nets ({len(start)} against {len(end)})")
        window = {}
        for key, counts in end.items():
            difference = {state: value - start[key].get(state, 0) for state, value in counts.items()}
            if any(value < 0 for value in difference.values()):
                raise SaifError(f"{'/'.join(key)} counts less at the end than at the start")
            window[key] = difference
    except SaifError as error:
        print(f"power_saif: FAIL: {error}")
        sys.exit(1)

    duration = end_duration - start_duration
    write(args.output, duration, window)
    toggling = sum(1 for counts in window.values() if counts.get("TC", 0) > 0)
    print(f"power_saif: {len(window)} nets, {toggling} toggling, window {start_duration} to {end_duration} ps")

    # A leaf instance is the scope right below the design's; the simulator escapes the brackets of bus bits.
    scope = tuple(args.scope.split("/"))
    rows = 0
    with args.pins.open("w") as handle:
        for key, counts in sorted(window.items()):
            if len(key) != len(scope) + 2 or key[:len(scope)] != scope:
                continue
            pin = key[-2] + "/" + key[-1].replace("\\[", "[").replace("\\]", "]")
            density = counts.get("TC", 0) / (duration / 1000.0)
            duty = counts.get("T1", 0) / duration
            handle.write(f"{pin}\t{density:.6g}\t{duty:.6g}\n")
            rows += 1
    if rows == 0:
        print(f"power_saif: FAIL: no leaf instance under {args.scope}")
        sys.exit(1)
    print(f"power_saif: {rows} nets of leaf instances under {args.scope} to {args.pins}")


if __name__ == "__main__":
    main()
