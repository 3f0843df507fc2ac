#!/usr/bin/env python3
"""Reads an ECO patch (patch.v and ports.tsv) into the flat table that eco/map.tcl maps onto spares."""

import argparse
import re
import sys
from pathlib import Path

MODULE = "algedi_sdc_eco_patch"
SUFFIX = "_ASAP7_75t_L"
GATES = {
    "INVx2": ("A",),
    "BUFx2": ("A",),
    "NAND2x2": ("A", "B"),
    "NOR2x2": ("A", "B"),
    "AOI22x1": ("A1", "A2", "B1", "B2"),
    "OAI22x1": ("A1", "A2", "B1", "B2"),
    "XOR2x2": ("A", "B"),
    "AO22x2": ("A1", "A2", "B1", "B2"),
}
FLOP = "SDFHx1"
FLOP_PINS = ("CLK", "D", "QN")
FLOP_OPEN = ("SE", "SI")
CONSTANTS = {"1'b0": "<0>", "1'h0": "<0>", "1'd0": "<0>", "1'b1": "<1>", "1'h1": "<1>", "1'd1": "<1>"}


class PatchError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = re.compile(r"\\\S+|\d+'[bhdBHD][0-9a-fA-F_xXzZ]+|[A-Za-z_$][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+|[().,;=\[\]:]|\S")
    for match in pattern.finditer(text):
        token = match.group(0)
        if token.startswith("\\"):
            token = token[1:]
        else:
            token = re.sub(r"\s+", "", token)
        yield token


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement and statement != ["endmodule"]:
        raise PatchError(f"statement without ';' at the end: {' '.join(statement)}")


def parse_verilog(path):
    text = Path(path).read_text()
    found = False
    ports, directions, cells, assigns = [], {}, {}, []
    for statement in statements(text):
        if statement and statement[0] == "endmodule":
            statement = statement[1:]
            if not statement:
                continue
        head = statement[0]
        if head == "module":
            if statement[1] != MODULE:
                raise PatchError(f"module {statement[1]}, not {MODULE}")
            found = True
            ports = [token for token in statement[2:] if token not in "(),"]
            for token in ports:
                if token in ("input", "output", "wire"):
                    raise PatchError("ANSI port declarations are not read; declare the ports in the body")
        elif head in ("input", "output"):
            for name in statement[1:]:
                if name == ",":
                    continue
                if name.startswith("["):
                    raise PatchError(f"bus port in '{' '.join(statement)}': ports are single bits")
                directions[name] = head
        elif head == "wire":
            continue
        elif head == "assign":
            if len(statement) != 4 or statement[2] != "=":
                raise PatchError(f"assign not of the form 'assign a = b': {' '.join(statement)}")
            assigns.append((statement[1], statement[3]))
        else:
            if len(statement) < 3 or statement[2] != "(":
                raise PatchError(f"unread statement: {' '.join(statement)}")
            master, name = statement[0], statement[1]
            if name in cells:
                raise PatchError(f"instance {name} is given twice")
            pins = {}
            body = statement[3:-1]
            if statement[-1] != ")":
                raise PatchError(f"instance {name}: connections not closed")
            index = 0
            while index < len(body):
                if body[index] == ",":
                    index += 1
                    continue
                if body[index] != "." or index + 3 >= len(body) or body[index + 2] != "(":
                    raise PatchError(f"instance {name}: only named connections are read")
                pin = body[index + 1]
                if body[index + 3] == ")":
                    index += 4
                    continue
                net = body[index + 3]
                if body[index + 4] != ")":
                    raise PatchError(f"instance {name} pin {pin}: connection '{net} {body[index + 4]}' is not one bit")
                pins[pin] = net
                index += 5
            cells[name] = (master, pins)
    if not found:
        raise PatchError(f"{path} has no module {MODULE}")
    for port in ports:
        if port not in directions:
            raise PatchError(f"port {port} has no direction")
    return ports, directions, cells, assigns


def read_ports(path):
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["port", "direction", "polarity", "connects"]:
        raise PatchError(f"{path}: the header is not 'port direction polarity connects'")
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise PatchError(f"{path} line {number}: {len(fields)} fields, not 4")
        port, direction, polarity, connects = fields
        if port in rows:
            raise PatchError(f"{path} line {number}: port {port} is given twice")
        rows[port] = (direction, polarity, connects.split())
    return rows


class Nets:
    """Nets joined by assign statements, each named by a port where it has one."""

    def __init__(self):
        self.parent = {}

    def find(self, name):
        self.parent.setdefault(name, name)
        while self.parent[name] != name:
            self.parent[name] = self.parent[self.parent[name]]
            name = self.parent[name]
        return name

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patch")
    parser.add_argument("ports")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        ports, directions, cells, assigns = parse_verilog(arguments.patch)
        table = read_ports(arguments.ports)
        nets = Nets()
        for left, right in assigns:
            nets.join(left, right)

        # Ports
        inputs, outputs, clocks = [], [], []
        for port in ports:
            if port == "core_clk":
                if directions[port] != "input":
                    raise PatchError("core_clk is not an input")
                clocks.append(port)
                continue
            if port not in table:
                raise PatchError(f"port {port} is not in {arguments.ports}")
            direction, polarity, connects = table[port]
            if direction != directions[port]:
                raise PatchError(f"port {port} is an {directions[port]} in the patch and an {direction} in {arguments.ports}")
            if not connects:
                raise PatchError(f"port {port} connects to nothing")
            if direction == "input":
                if not re.fullmatch(r"cut_\d+", port):
                    raise PatchError(f"input port {port} is not named cut_k")
                if polarity not in ("same", "inverted"):
                    raise PatchError(f"input {port}: polarity '{polarity}' is neither same nor inverted")
                inputs.append((port, polarity, connects))
            else:
                if not re.fullmatch(r"drive_\d+", port):
                    raise PatchError(f"output port {port} is not named drive_k")
                for pin in connects:
                    if "/" not in pin:
                        raise PatchError(f"output {port}: '{pin}' is not INSTANCE/PIN")
                outputs.append((port, connects))
        for port in table:
            if port not in directions:
                raise PatchError(f"{arguments.ports} names {port}, which the patch does not have")

        # Cells
        rows = []
        for name, (master, pins) in cells.items():
            if not master.endswith(SUFFIX):
                raise PatchError(f"{name} is {master}, not a cell of the {SUFFIX} library")
            base = master[: -len(SUFFIX)]
            if base in GATES:
                if not re.fullmatch(r"p_\d+", name):
                    raise PatchError(f"gate {name} is not named p_k")
                wanted = GATES[base] + ("Y",)
                for pin in wanted:
                    if pin not in pins:
                        raise PatchError(f"{name} ({base}) has pin {pin} open")
            elif base == FLOP:
                wanted = FLOP_PINS
                for pin in FLOP_PINS:
                    if pin not in pins:
                        raise PatchError(f"register {name} has pin {pin} open")
                for pin in FLOP_OPEN:
                    if pin in pins:
                        raise PatchError(f"register {name} connects {pin}, which the spare's scan chain keeps")
                if nets.find(pins["CLK"]) != nets.find("core_clk"):
                    raise PatchError(f"register {name} is clocked by {pins['CLK']}, not core_clk")
            else:
                raise PatchError(f"{name} is {base}, which no spare cluster holds")
            for pin in pins:
                if pin not in wanted:
                    raise PatchError(f"{name} ({base}) has no pin {pin}")
            rows.append(["cell", name, master])
            for pin in wanted:
                net = pins[pin]
                rows.append(["pin", name, pin, CONSTANTS.get(net, nets.find(net))])

        # Patch nets of the ports
        for port, polarity, connects in inputs:
            rows.append(["input", nets.find(port), port, polarity] + connects)
        for port in clocks:
            rows.append(["clock", nets.find(port), port])
        for port, connects in outputs:
            rows.append(["output", nets.find(port), port] + connects)
    except (PatchError, OSError) as error:
        print(f"FAIL: patch: {error}", file=sys.stderr)
        return 1

    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("".join("\t".join(row) + "\n" for row in rows))
    print(f"patch: {sum(1 for row in rows if row[0] == 'cell')} cells, {len(inputs)} inputs, {len(outputs)} outputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
