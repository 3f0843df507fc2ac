"""Combinational miters of two netlists, proved point by point with Yosys and ABC.

The equivalence checker compares only the outputs and register inputs of two designs, and answers with one
verdict and a short list of differences, so it cannot say which of many inner net pairs are equal. We
therefore write each design as a combinational module, with every register cut into an input (its state)
and an output (its next state), and lead the nets to compare out as ports. ABC's SAT sweep reduces every
miter output that it proves constant 0 to the literal 0. An output that it cannot reduce, whether it
differs or was left undecided, counts as not equal. The patched netlist is proved the same way.
"""
import os
import pathlib
import subprocess

from netlist import verilog_expression, verilog_name
from design import ZERO, ONE


def bits_text(bits):
    if len(bits) == 1:
        return verilog_name(bits[0])
    return "{" + ", ".join(verilog_name(bit) for bit in bits) + "}"


class Plan:
    """Port names that both sides of a miter share: one for each register, clock gate and macro pin."""

    def __init__(self):
        self.registers = {}
        self.boxes = {}

    def register(self, key):
        return self.registers.setdefault(key, f"q_{len(self.registers)}")

    def box(self, key, pin, bit):
        return self.boxes.setdefault((key, pin, bit), f"b_{len(self.boxes)}")


def write_side(design, name, path, plan, exposed, sinks, rewires=None, extra=None, whole=False):
    """design as a combinational module name.

    exposed: {port: (net, invert)} internal nets led out; sinks: {port: sink key} next states and other sinks
    led out; rewires: {(instance, pin): [net]} pins moved onto other nets; extra: inputs, outputs and a
    function that gives the lines of a patch. Only the logic that the ports need is written, or all of it
    with whole.
    """
    rewires = rewires or {}
    module = design.module
    lines = []
    inputs = []
    outputs = []
    nets = set()

    def use(bits):
        nets.update(bit for bit in bits if bit not in (ZERO, ONE))
        return bits_text(bits)

    # Cone of what is led out
    wanted = [net for net, _ in exposed.values()]
    for key in sinks.values():
        wanted.extend(sink_inputs(design, key, rewires))
    keep = set(design.live) if whole else set()
    stack = list(wanted)
    while stack:
        net = stack.pop()
        what = design.driver.get(net)
        if what and what[0] == "node" and id(what[1]) not in keep:
            keep.add(id(what[1]))
            stack.extend(what[1].inputs)

    for node in design.order:
        if id(node) not in keep:
            continue
        if node.instance is None:
            lines.append(f"  assign {use(node.outputs)} = {use(node.inputs)};")
            continue
        instance = node.instance
        pins = ", ".join(f".{pin}({use(rewires.get((instance.name, pin), bits))})"
                         for pin, bits in instance.pins.items() if bits)
        lines.append(f"  {instance.cell} {verilog_name(instance.name)} ({pins});")

    # Registers, clock gates and macros as ports
    for net, (key, polarity) in design.state_nets.items():
        port = plan.register(key)
        if port not in inputs:
            inputs.append(port)
        lines.append(f"  assign {use([net])} = {'~' if polarity else ''}{port};")
    for net, (key, pin, bit) in design.box_nets.items():
        port = plan.box(key, pin, bit)
        inputs.append(port)
        lines.append(f"  assign {use([net])} = {port};")
    for net, what in design.driver.items():
        if what[0] == "gated":
            lines.append(f"  assign {use([net])} = 1'b0;")

    for port, (net, invert) in exposed.items():
        outputs.append(port)
        lines.append(f"  assign {port} = {'~' if invert else ''}{use([net])};")
    for port, key in sinks.items():
        outputs.append(port)
        lines.append(f"  assign {port} = {sink_text(design, key, rewires, use)};")

    if extra:
        for port in extra["inputs"]:
            if port not in inputs:
                inputs.append(port)
        outputs.extend(extra["outputs"])
        lines.extend(extra["lines"](use))

    # Declarations
    ports = list(module.port_order) + inputs + outputs
    head = [f"module {name} ({', '.join(ports)});"]
    for port in module.port_order:
        direction = module.ports[port][0]
        bounds = module.vectors.get(port)
        width = f" [{bounds[0]}:{bounds[1]}]" if bounds else ""
        head.append(f"  {direction}{width} {port};")
    head.extend(f"  input {port};" for port in inputs)
    head.extend(f"  output {port};" for port in outputs)
    declared = set(module.port_order)
    vectors = set()
    for net in sorted(nets):
        base = net.split(" [")[0] if net.startswith("\\") else net.split("[")[0]
        if base in declared:
            continue
        if base != net and base in module.vectors:
            if base not in vectors:
                vectors.add(base)
                high, low = module.vectors[base]
                head.append(f"  wire [{high}:{low}] {verilog_name(base)};")
            continue
        head.append(f"  wire {verilog_name(net)};")
    pathlib.Path(path).write_text("\n".join(head + lines + ["endmodule", ""]))
    return inputs, outputs


def sink_inputs(design, key, rewires):
    sink = design.sinks[key]
    if sink[0] == "net":
        return [sink[1]]
    if sink[0] == "or":
        return [rewires.get((sink[2], pin), [net])[0] for pin, net in zip(sink[3], sink[1])]
    instance = design.flops[key[1]]
    return [rewires.get((instance.name, pin), [net])[0] for pin, net in sink[2].items()]


def sink_text(design, key, rewires, use):
    sink = design.sinks[key]
    if sink[0] == "net":
        return use([sink[1]])
    if sink[0] == "or":
        return " | ".join(use(rewires.get((sink[2], pin), [net])) for pin, net in zip(sink[3], sink[1]))
    tree, nets = sink[1], sink[2]
    instance = design.flops[key[1]]
    names = {pin: use(rewires.get((instance.name, pin), [net])) for pin, net in nets.items()}
    return verilog_expression(tree, names)


def write_miter(path, gold_ports, gate_ports, top_ports, pairs):
    """pairs: (gold output, gate output, invert). diff[i] is 1 where pair i differs."""
    gold_inputs, _ = gold_ports
    gate_inputs, _ = gate_ports
    module_ports, held_low = top_ports
    shared = [name for name, (direction, _) in module_ports if direction == "input" and name not in held_low]
    free = sorted(set(gold_inputs) | set(gate_inputs))
    lines = [f"module eco_miter ({', '.join(shared + free + ['diff'])});"]
    for name, (direction, width) in module_ports:
        if name in held_low:
            continue
        kind = "input" if direction == "input" else "wire"
        lines.append(f"  {kind}{width} {name};")
        if direction != "input":
            lines.append(f"  wire{width} gate__{name};")
    lines.extend(f"  input {port};" for port in free)
    lines.append(f"  output [{len(pairs) - 1}:0] diff;")
    for gold, gate, _ in pairs:
        lines.append(f"  wire gold__{gold};")
        lines.append(f"  wire gate__{gate};")

    def connections(side, inputs, outputs):
        items = []
        for name, (direction, _) in module_ports:
            if name in held_low:
                items.append(f".{name}(1'b0)")
            elif direction == "input":
                items.append(f".{name}({name})")
            else:
                items.append(f".{name}({'' if side == 'gold' else 'gate__'}{name})")
        items.extend(f".{port}({port})" for port in inputs)
        items.extend(f".{port}({side}__{port})" for port in outputs)
        return ", ".join(items)

    lines.append(f"  gold g ({connections('gold', gold_inputs, sorted({p for p, _, _ in pairs}))});")
    lines.append(f"  gate r ({connections('gate', gate_inputs, sorted({p for _, p, _ in pairs}))});")
    for index, (gold, gate, invert) in enumerate(pairs):
        lines.append(f"  assign diff[{index}] = gold__{gold} ^ gate__{gate}{' ^ 1' if invert else ''};")
    lines.append("endmodule")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def prove(work, logic_libraries, count, timeout_s, log):
    """Runs Yosys and ABC on gold.v, gate.v and miter.v in work; the list of miter outputs proved 0."""
    work = pathlib.Path(work)
    script = [f"read_liberty -ignore_miss_func {library}" for library in logic_libraries]
    script += ["read_verilog -noautowire gold.v gate.v miter.v",
               "hierarchy -check -top eco_miter",
               "flatten",
               "check -assert",
               "aigmap",
               "write_aiger -map miter.map miter.aig"]
    (work / "miter.ys").write_text("\n".join(script) + "\n")
    environment = dict(os.environ, TMPDIR="/tmp")
    run = subprocess.run(["yosys", "-q", "-l", "yosys.log", "-s", "miter.ys"], cwd=work, capture_output=True,
                         text=True, timeout=timeout_s, env=environment)
    if run.returncode != 0:
        raise RuntimeError(f"Yosys failed on the miter in {work}: {(run.stderr or run.stdout).strip()[-400:]}")

    # Outputs of the miter as Yosys wrote them
    positions = {}
    for line in (work / "miter.map").read_text().splitlines():
        parts = line.split()
        if parts and parts[0] == "output" and parts[3] == "diff":
            positions[int(parts[2])] = int(parts[1])
    if sorted(positions) != list(range(count)):
        raise RuntimeError(f"the miter in {work} has {len(positions)} of its {count} outputs")

    run = subprocess.run(["yosys-abc", "-c", "&r miter.aig; &fraig -x; &w swept.aig"], cwd=work,
                         capture_output=True, text=True, timeout=timeout_s, env=environment)
    (work / "abc.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or not (work / "swept.aig").exists():
        raise RuntimeError(f"ABC failed on {work / 'miter.aig'}")
    literals = read_aiger_outputs(work / "swept.aig")
    log(f"proof in {work}: {count} points, {sum(1 for value in literals if value == 0)} proved")
    return [literals[positions[index]] == 0 for index in range(count)]


def read_aiger_outputs(path):
    """Output literals of an AIGER file; in the binary form they stand as text after the header."""
    with open(path, "rb") as handle:
        header = handle.readline().split()
        if header[0] not in (b"aig", b"aag"):
            raise RuntimeError(f"{path} is no AIGER file")
        _, inputs, latches, outputs = (int(value) for value in header[1:5])
        if header[0] == b"aag":
            for _ in range(inputs):
                handle.readline()
        for _ in range(latches):
            handle.readline()
        return [int(handle.readline().split()[0]) for _ in range(outputs)]
