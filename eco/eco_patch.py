#!/usr/bin/env python3
# Patch of a metal-only ECO, from the released netlist and the synthesis of the changed RTL.
#
# Files written to OUT (the layout half reads them):
#
# patch.v     module algedi_sdc_eco_patch (cut_0, cut_1, ..., core_clk, drive_0, drive_1, ...). Its cells are
#             only INVx2, BUFx2, NAND2x2, NOR2x2, AOI22x1, OAI22x1, XOR2x2 and AO22x2 (_ASAP7_75t_L), named
#             p_0, p_1, ..., and one SDFHx1_ASAP7_75t_L for each new register, named after the RTL register
#             (\u_reg_block.error_sticky ), with CLK on core_clk, D and QN connected and SE, SI left open for
#             the scan stitch. A drive_k that equals a cut_j is a plain assign, a rewire without a cell.
# ports.tsv   Tab-separated, header "port direction polarity connects", one row for each port of patch.v
#             but core_clk. For an input cut_k, connects lists every released net that carries the port's
#             value (any one of them may feed it), and polarity says whether those nets carry the cut point
#             of the new synthesis as it is (same) or inverted (inverted); the patch logic allows for that,
#             so no inverter goes between a listed net and its port. For an output drive_k, connects lists
#             the pins of released instances (INSTANCE/PIN, names without Verilog escapes) to move onto it,
#             and polarity is same: the pin takes the port's value.
# report.txt  Registers matched by name and by proof, changed, new and vanished registers, cut points,
#             patch cells by function, run times, and whatever could not be computed or mapped.
#
# The run stops with a message, and writes none of these, where a step cannot be completed: a netlist
# that cannot be read, a change outside register and clock gate inputs, a patch that the synthesis cannot
# build from the spare functions, or a patched netlist not proved equal to the new synthesis.
import argparse
import collections
import pathlib
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import netlist  # noqa: E402
import proof  # noqa: E402
from design import Design, Patterns, ZERO, ONE  # noqa: E402
from netlist import plain_name, verilog_name  # noqa: E402

SPARE_FUNCTIONS = ["INVx2_ASAP7_75t_L", "BUFx2_ASAP7_75t_L", "NAND2x2_ASAP7_75t_L", "NOR2x2_ASAP7_75t_L",
                   "AOI22x1_ASAP7_75t_L", "OAI22x1_ASAP7_75t_L", "XOR2x2_ASAP7_75t_L", "AO22x2_ASAP7_75t_L"]
PATCH_FLOP = "SDFHx1_ASAP7_75t_L"
PATCH_CLOCK = "core_clk"
HELD_LOW = ("scan_en", "test_mode")
IGNORED_OUTPUTS = ("scan_out",)
SPARE_NAME = re.compile(r"^spare_\d+_")
MAX_CARRIERS = 2000


class Stop(Exception):
    pass


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--liberty", required=True, help="libraries of both netlists, space-separated")
    parser.add_argument("--map-command", required=True, help="synthesis of the patch logic to spare functions")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="limit of one proof run, s")
    parser.add_argument("--corrupt", help="test case: a file of changes made to the mapped patch")
    args = parser.parse_args()
    start = time.time()
    try:
        run(args, start)
    except (Stop, ValueError, RuntimeError, OSError, subprocess.TimeoutExpired) as error:
        print(f"eco-patch: FAIL: {error}", file=sys.stderr)
        sys.exit(1)


def run(args, start):
    out = pathlib.Path(args.out)
    work = out / "work"
    work.mkdir(parents=True, exist_ok=True)
    for name in ("patch.v", "ports.tsv", "report.txt"):
        (out / name).unlink(missing_ok=True)
    times = []
    problems = []
    last = [time.time()]

    def log(message):
        print(f"eco-patch: {message}", flush=True)

    def lap(step):
        now = time.time()
        times.append((step, now - last[0]))
        last[0] = now

    # Netlists and cells
    released_module = netlist.read_verilog(args.released)
    new_module = netlist.read_verilog(args.new)
    wanted = {i.cell for i in released_module.instances} | {i.cell for i in new_module.instances} | \
        set(SPARE_FUNCTIONS) | {PATCH_FLOP}
    cells = netlist.read_liberty(args.liberty.split(), wanted)
    for cell in SPARE_FUNCTIONS + [PATCH_FLOP]:
        if cell not in cells:
            raise Stop(f"no library holds {cell}")
    released = Design(released_module, cells, HELD_LOW, IGNORED_OUTPUTS, SPARE_NAME)
    new = Design(new_module, cells, HELD_LOW, IGNORED_OUTPUTS)
    if sorted(released_module.ports) != sorted(new_module.ports):
        raise Stop("the two netlists have different ports")
    log(f"read {args.released} ({len(released.order)} logic cells, {len(released.flops)} registers, "
        f"{len(released.spare_flops)} spare flops) and {args.new} ({len(new.order)} logic cells, "
        f"{len(new.flops)} registers)")
    lap("read netlists and libraries")

    # Macros and clock gates are paired by name
    for what, ours, theirs in (("macro", new.boxes, released.boxes), ("clock gate", new.gates, released.gates)):
        for name in sorted(set(ours) ^ set(theirs)):
            side = "new synthesis" if name in ours else "released netlist"
            raise Stop(f"{what} {name} is only in the {side}")

    # Registers by name, then by proof
    patterns = Patterns(args.seed)
    mask = patterns.mask
    by_name = sorted(set(new.flops) & set(released.flops))
    new_only = sorted(set(new.flops) - set(released.flops))
    released_only = sorted(set(released.flops) - set(new.flops))
    alias = pair_by_proof(new, released, patterns, new_only, released_only)
    by_proof = sorted((key, partner) for partner, key in alias.items())
    source = aliased(patterns, alias)
    new_values = new.simulate(source, patterns.width)
    released_values = released.simulate(source, patterns.width)
    new_registers = [key for key in new_only if key not in alias.values()]
    vanished = [key for key in released_only if key not in alias]
    log(f"registers: {len(by_name)} by name, {len(by_proof)} by proof, {len(new_registers)} new, "
        f"{len(vanished)} vanished")

    # Clocks of paired registers
    pairs = [(key, key) for key in by_name] + by_proof
    for key, partner in pairs:
        ours, theirs = new.clock_root(new.flops[key]), released.clock_root(released.flops[partner])
        if ours != theirs:
            raise Stop(f"register {key} is clocked from {ours} in the new synthesis and from {theirs} in the "
                       "released netlist")
    lap("registers matched and simulated")

    # Sinks that differ
    def gold_key(key):
        return ("reg", alias[key[1]]) if key[0] == "reg" and key[1] in alias else key

    released_sinks = {gold_key(key): key for key in released.sinks if key[0] != "reg" or key[1] not in vanished}
    changed = []
    for key in sorted(new.sinks, key=repr):
        if key[0] == "reg" and key[1] in new_registers:
            continue
        if key not in released_sinks:
            raise Stop(f"{describe(key)} has no counterpart in the released netlist")
        ours = new.sink_value(new.sinks[key], new_values, mask)
        theirs = released.sink_value(released.sinks[released_sinks[key]], released_values, mask)
        if ours != theirs:
            changed.append(key)
    for key in changed:
        if key[0] not in ("reg", "gate"):
            raise Stop(f"{describe(key)} changes; this stage moves only register and clock gate inputs")
    log(f"{len(changed)} changed: {', '.join(describe(key) for key in changed) or 'none'}")
    if not changed and not new_registers:
        raise Stop("the new synthesis computes what the released netlist does, so there is nothing to patch")

    # Targets: the value that each moved pin and each new register's D must take
    targets = []
    for key in changed:
        targets.append(target_of(key, new, released, released_sinks[key], new_values, released_values, mask,
                                 cells))
    for key in new_registers:
        instance = new.flops[key]
        root = new.clock_root(instance)
        if root != ("port", PATCH_CLOCK):
            raise Stop(f"new register {key} is clocked from {root}, and a spare flop only from {PATCH_CLOCK}")
        targets.append(new_register_target(key, new, new_values, mask, cells))
    lap("changes found")

    # Cut points
    index = collections.defaultdict(list)
    for net, value in released_values.items():
        if net in (ZERO, ONE) or value in (0, mask) or released.driver.get(net, ("",))[0] == "gated":
            continue
        what = released.driver.get(net)
        if what and what[0] == "state" and what[1] in released.spare_flops:
            continue
        index[value].append(net)
    cuts, logic, constants, proofs, rejected = find_cuts(new, released, targets, new_values, index, mask, alias,
                                                         new_registers, work, args, log)
    if rejected:
        problems.append(f"{rejected} nets of the new synthesis matched released nets in simulation but not in "
                        "the proof, so their logic went into the patch")
    log(f"{len(cuts)} cut points, {len(logic)} cells of the new synthesis between them and the changes")
    lap("cut points proved")

    # Patch logic in spare functions
    # The synthesis maps it with every other cell barred. It has not failed on a patch so far, so no open
    # mapper stands in for it.
    logic_file = work / "eco_logic.v"
    ports = write_logic(logic_file, new, cuts, logic, constants, targets, new_registers)
    mapped_file = work / "eco_logic_mapped.v"
    mapped_file.unlink(missing_ok=True)
    command = shlex.split(args.map_command) + ["eco_logic", str(logic_file), str(mapped_file)]
    run_map = subprocess.run(command, capture_output=True, text=True)
    (work / "map.log").write_text(run_map.stdout + run_map.stderr)
    if run_map.returncode != 0 or not mapped_file.exists():
        raise Stop(f"the synthesis of the patch logic failed (see {work / 'map.log'})")
    mapped = netlist.read_verilog(mapped_file)
    if args.corrupt:
        corrupt(mapped, pathlib.Path(args.corrupt))
    for instance in mapped.instances:
        if instance.cell not in SPARE_FUNCTIONS:
            raise Stop(f"the patch logic uses {instance.cell}, which no spare offers")
    patch = assemble(mapped, ports, cuts, targets, new_registers, new)
    counts = collections.Counter(instance["cell"] for instance in patch["cells"])
    log("patch: " + ", ".join(f"{count} {cell}" for cell, count in sorted(counts.items())))
    lap("patch logic mapped")

    # Proof of released netlist + patch against the new synthesis
    failing, simulated = final_proof(new, released, patch, alias, new_registers, released_sinks, work, args, log,
                                     new_values, released_values, mask, cells, targets)
    lap("patched netlist proved")
    if failing:
        detail = f"; simulation shows a difference at {simulated}" if simulated else ""
        raise Stop(f"the patched released netlist is not proved equal to the new synthesis at {len(failing)} of "
                   f"{len(new.sinks)} compared points, first {failing[0]}{detail}")

    # Results
    write_patch(out / "patch.v", patch)
    write_ports(out / "ports.tsv", patch)
    total = time.time() - start
    write_report(out / "report.txt", args, by_name, by_proof, changed, new_registers, vanished, cuts, proofs,
                 patch, counts, times, total, problems, targets)
    log(f"wrote {out / 'patch.v'}, {out / 'ports.tsv'} and {out / 'report.txt'} in {total:.0f} s")


def pair_by_proof(new, released, patterns, new_only, released_only):
    """Registers that only one netlist names, paired where their next states agree.

    Candidates agree with all unpaired registers held at 0 and again at 1, so that a register that reads
    itself is found too. A pair stands if the next states then also agree with the pair sharing its random
    words. The proof of the patched netlist proves each pair's next state, given the pair's states equal.
    """
    if not new_only or not released_only:
        return {}
    unpaired = set(new_only) | set(released_only)
    mask = patterns.mask
    signatures = {}
    for level in (0, mask):
        def source(key, level=level):
            return level if key[0] == "state" and key[1] in unpaired else patterns(key)
        for design, keys in ((new, new_only), (released, released_only)):
            values = design.simulate(source, patterns.width)
            for key in keys:
                signatures.setdefault((id(design), key), []).append(
                    design.sink_value(design.sinks[("reg", key)], values, mask))
    groups = collections.defaultdict(lambda: ([], []))
    for key in new_only:
        groups[tuple(signatures[(id(new), key)])][0].append(key)
    for key in released_only:
        groups[tuple(signatures[(id(released), key)])][1].append(key)
    alias = {}
    for (ours, theirs) in groups.values():
        if len(ours) == 1 and len(theirs) == 1:
            alias[theirs[0]] = ours[0]
    source = aliased(patterns, alias)
    new_values = new.simulate(source, patterns.width)
    released_values = released.simulate(source, patterns.width)
    return {partner: key for partner, key in alias.items()
            if new.sink_value(new.sinks[("reg", key)], new_values, mask)
            == released.sink_value(released.sinks[("reg", partner)], released_values, mask)}


def aliased(patterns, alias):
    """Sources of the released netlist take the words of their partners in the new synthesis."""
    def source(key):
        if key[0] == "state" and key[1] in alias:
            key = ("state", alias[key[1]])
        return patterns(key)
    return source


def describe(key):
    kind = {"reg": "register", "gate": "clock gate", "box": "macro pin", "out": "output"}[key[0]]
    return f"{kind} {'/'.join(str(part) for part in key[1:])}"


def data_polarity(cell, values_of_pins):
    """0 if the next state equals D, 1 if it is D inverted, for the given constants of the other pins."""
    tree = cell.next_state
    results = []
    others = [pin for pin in cell.inputs if pin not in cell.clock_pins and pin != "D"]
    free = [pin for pin in others if pin not in values_of_pins]
    for data in (0, 1):
        outcomes = set()
        for combination in range(1 << len(free)):
            values = dict(values_of_pins, D=data)
            for position, pin in enumerate(free):
                values[pin] = (combination >> position) & 1
            outcomes.add(netlist.evaluate(tree, values))
        if len(outcomes) != 1:
            raise Stop(f"the next state of {cell.name} depends on more than D in functional mode")
        results.append(outcomes.pop())
    if results == [0, 1]:
        return 0
    if results == [1, 0]:
        return 1
    raise Stop(f"the next state of {cell.name} does not follow D")


def constant_pins(design, instance, values, mask):
    """Pins of a flop, but D, whose nets hold a constant in functional mode."""
    cell = design.cells[instance.cell]
    constants = {}
    for pin in cell.inputs:
        if pin in cell.clock_pins or pin == "D":
            continue
        value = values.get(instance.pins[pin][0])
        if value == 0:
            constants[pin] = 0
        elif value == mask:
            constants[pin] = 1
    return constants


def target_of(key, new, released, released_key, new_values, released_values, mask, cells):
    """A changed sink: the pin of the released netlist to move, and the new-synthesis net it must follow."""
    if key[0] == "reg":
        ours = new.flops[key[1]]
        theirs = released.flops[released_key[1]]
        new_polarity = data_polarity(cells[ours.cell], constant_pins(new, ours, new_values, mask))
        released_polarity = data_polarity(cells[theirs.cell], constant_pins(released, theirs, released_values,
                                                                           mask))
        return {"key": key, "instance": theirs.name, "pin": "D", "net": ours.pins["D"][0],
                "invert": new_polarity != released_polarity}
    ours_sink, theirs_sink = new.sinks[key], released.sinks[released_key]
    for sink, values in ((ours_sink, new_values), (theirs_sink, released_values)):
        if values[sink[1][1]] != 0:
            raise Stop(f"the test pin of {describe(key)} is not held low")
    return {"key": key, "instance": theirs_sink[2], "pin": theirs_sink[3][0], "net": ours_sink[1][0],
            "invert": False}


def new_register_target(key, new, new_values, mask, cells):
    instance = new.flops[key]
    new_polarity = data_polarity(cells[instance.cell], constant_pins(new, instance, new_values, mask))
    patch_polarity = data_polarity(cells[PATCH_FLOP], {pin: 0 for pin in cells[PATCH_FLOP].inputs
                                                       if pin not in ("D", "SI") and
                                                       pin not in cells[PATCH_FLOP].clock_pins})
    return {"key": ("reg", key), "instance": None, "pin": "D", "net": instance.pins["D"][0],
            "invert": new_polarity != patch_polarity, "new": True}


def find_cuts(new, released, targets, new_values, index, mask, alias, new_registers, work, args, log):
    """Walks back from the targets in the new synthesis and stops at nets proved equal to released nets."""
    proved = {}
    rejected = set()
    proofs = []
    rounds = 0
    while True:
        candidates = {}
        logic = []
        seen_nodes = set()
        constants = {}
        cut_nets = []
        seen = set()
        stack = [target["net"] for target in targets]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in (ZERO, ONE):
                constants[net] = 1 if net == ONE else 0
                continue
            what = new.driver.get(net)
            if what is None:
                raise Stop(f"net {plain_name(net)} of the new synthesis has no driver")
            if what[0] == "input" and plain_name(net).split("[")[0] in HELD_LOW:
                constants[net] = 0
                continue
            if what[0] == "state" and what[1] in new_registers:
                continue
            if what[0] == "gated":
                raise Stop(f"net {plain_name(net)} of the new synthesis is a gated clock read as data")
            definition = what[0] in ("input", "state", "box")
            if net in proved:
                cut_nets.append(net)
                continue
            if net not in rejected and (definition or carriers(net, new_values, index, mask)):
                candidates[net] = carriers(net, new_values, index, mask) + defined_carriers(net, what, released,
                                                                                           alias)
                continue
            if definition:
                raise Stop(f"{plain_name(net)} of the new synthesis is carried by no released net")
            node = what[1]
            if id(node) not in seen_nodes:
                seen_nodes.add(id(node))
                logic.append(node)
            stack.extend(node.inputs)
        if not candidates:
            break
        rounds += 1
        results, count = prove_pairs(new, released, candidates, alias, work / f"cuts_{rounds}", args, log)
        proofs.append((rounds, count, sum(map(len, results.values()))))
        for net, good in results.items():
            if good:
                proved[net] = good
            else:
                rejected.add(net)
    cuts = {net: proved[net] for net in cut_nets}
    order = {id(node): position for position, node in enumerate(new.order)}
    logic.sort(key=lambda node: order[id(node)])
    return cuts, logic, constants, proofs, len(rejected & seen)


def carriers(net, values, index, mask):
    value = values[net]
    if value in (0, mask):
        return []
    same = [(other, False) for other in index.get(value, [])]
    inverted = [(other, True) for other in index.get(value ^ mask, [])]
    if len(same) + len(inverted) > MAX_CARRIERS:
        raise Stop(f"{plain_name(net)} of the new synthesis matches {len(same) + len(inverted)} released nets "
                   f"in simulation, more than the {MAX_CARRIERS} that one proof takes")
    return same + inverted


def defined_carriers(net, what, released, alias):
    """The released net that carries a source by definition: the same port bit, register output or macro pin."""
    if what[0] == "input":
        return [(net, False)] if net in released.input_nets else []
    if what[0] == "state":
        key, polarity = what[1], what[2]
        partner = {value: name for name, value in alias.items()}.get(key, key)
        return [(other, polarity != other_polarity) for other, (other_key, other_polarity)
                in released.state_nets.items() if other_key == partner]
    return [(other, False) for other, box in released.box_nets.items() if box == what[1:]]


def prove_pairs(new, released, candidates, alias, work, args, log):
    """Proves each (new net, released net) pair; the released nets proved to carry each new net."""
    work.mkdir(parents=True, exist_ok=True)
    plan = proof.Plan()
    for partner, key in alias.items():
        plan.registers[key] = plan.register(partner)
    gold_exposed = {}
    gate_exposed = {}
    pairs = []
    listing = []
    released_ports = {}
    for position, (net, found) in enumerate(sorted(candidates.items())):
        gold_port = f"c_{position}"
        gold_exposed[gold_port] = (net, False)
        unique = []
        for other, invert in found:
            if (other, invert) not in unique:
                unique.append((other, invert))
        for other, invert in unique:
            if other not in released_ports:
                released_ports[other] = f"c_{len(released_ports)}"
                gate_exposed[released_ports[other]] = (other, False)
            pairs.append((gold_port, released_ports[other], invert))
            listing.append((net, other, invert))
    gold_ports = proof.write_side(new, "gold", work / "gold.v", plan, gold_exposed, {})
    gate_ports = proof.write_side(released, "gate", work / "gate.v", plan, gate_exposed, {})
    proof.write_miter(work / "miter.v", gold_ports, gate_ports, top_ports(new), pairs)
    verdicts = proof.prove(work, logic_libraries(new, released), len(pairs), args.timeout, log)
    results = {net: [] for net in candidates}
    open_pairs = []
    for (net, other, invert), good in zip(listing, verdicts):
        if good:
            results[net].append((other, invert))
        else:
            open_pairs.append(f"{plain_name(net)}\t{plain_name(other)}\t{'inverted' if invert else 'same'}")
    (work / "not_proved.tsv").write_text("".join(line + "\n" for line in open_pairs))
    return results, len(pairs)


def top_ports(design):
    module = design.module
    ports = []
    for name in module.port_order:
        bounds = module.vectors.get(name)
        ports.append((name, (module.ports[name][0], f" [{bounds[0]}:{bounds[1]}]" if bounds else "")))
    return ports, HELD_LOW


def logic_libraries(*designs):
    """Libraries of the logic cells of the netlists and of the spares, for Yosys; flops, clock gates and
    macros become ports."""
    libraries = []
    names = [design.cells[node.instance.cell].library for design in designs for node in design.order
             if node.instance is not None]
    names += [designs[0].cells[cell].library for cell in SPARE_FUNCTIONS]
    for library in names:
        if library not in libraries:
            libraries.append(library)
    return libraries


def write_logic(path, new, cuts, logic, constants, targets, new_registers):
    """The logic between cut points and targets as assigns, for the synthesis into spare functions."""
    names = {}

    def name(net):
        if net in (ZERO, ONE):
            return net
        if net not in names:
            names[net] = f"w{len(names)}"
        return names[net]

    inputs, outputs, body = [], [], []
    ports = {"cuts": {}, "states": {}, "drives": [], "nexts": {}}
    for position, (net, found) in enumerate(sorted(cuts.items())):
        same = [other for other, invert in found if not invert]
        inverted = [other for other, invert in found if invert]
        port = f"cut_{position}"
        inputs.append(port)
        polarity = "same" if same else "inverted"
        ports["cuts"][port] = {"net": net, "polarity": polarity, "carriers": same or inverted,
                               "alternate": inverted if same else []}
        body.append(f"  assign {name(net)} = {'' if same else '~'}{port};")
    for net, value in constants.items():
        if net not in (ZERO, ONE):
            body.append(f"  assign {name(net)} = 1'b{value};")
    for position, key in enumerate(new_registers):
        port = f"state_{position}"
        inputs.append(port)
        ports["states"][key] = port
        for net, (owner, polarity) in new.state_nets.items():
            if owner == key:
                body.append(f"  assign {name(net)} = {'~' if polarity else ''}{port};")
    for node in logic:
        cell = new.cells[node.instance.cell]
        pins = {pin: name(net) for pin, net in zip(cell.inputs, node.inputs)}
        for pin, net in zip(cell.outputs, node.outputs):
            if net is not None:
                body.append(f"  assign {name(net)} = {netlist.verilog_expression(cell.functions[pin], pins)};")
    for target in targets:
        if target.get("new"):
            port = f"next_{new_registers.index(target['key'][1])}"
            ports["nexts"][target["key"][1]] = port
        else:
            port = f"drive_{len(ports['drives'])}"
            ports["drives"].append(port)
        target["port"] = port
        outputs.append(port)
        body.append(f"  assign {port} = {'~' if target['invert'] else ''}{name(target['net'])};")
    lines = [f"module eco_logic ({', '.join(inputs + outputs)});"]
    lines += [f"  input {port};" for port in inputs]
    lines += [f"  output {port};" for port in outputs]
    lines += [f"  wire {wire};" for wire in names.values()]
    lines += body + ["endmodule", ""]
    pathlib.Path(path).write_text("\n".join(lines))
    return ports


def corrupt(mapped, path):
    """Test cases only: 'invert PORT' puts an inverter in front of an output of the mapped patch logic."""
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] != "invert" or len(words) != 2:
            raise Stop(f"{path}: cannot read '{line}'")
        port = words[1]
        if mapped.ports.get(port, ("",))[0] != "output":
            raise Stop(f"{path}: the patch logic has no output {port}")
        inner = f"{port}_corrupted"
        for instance in mapped.instances:
            for pin, bits in instance.pins.items():
                instance.pins[pin] = [inner if bit == port else bit for bit in bits]
        mapped.assigns = [([inner if bit == port else bit for bit in left], right) for left, right in mapped.assigns]
        mapped.instances.append(netlist.Instance("INVx2_ASAP7_75t_L", "corrupted", {"A": [inner], "Y": [port]}))


def assemble(mapped, ports, cuts, targets, new_registers, new):
    """patch.v's ports, cells and nets from the mapped logic, with the new registers added."""
    readers = collections.Counter()
    for instance in mapped.instances:
        for pin, bits in instance.pins.items():
            if pin != "Y":
                readers.update(bits)
    for left, right in mapped.assigns:
        readers.update(right)

    # An inverter on a cut point whose complement the released netlist carries gives way to that net.
    alternates = {}
    kept = []
    for instance in mapped.instances:
        source = instance.pins.get("A", [None])[0]
        cut = ports["cuts"].get(source)
        output = instance.pins.get("Y", [None])[0]
        if instance.cell == "INVx2_ASAP7_75t_L" and cut and cut["alternate"] and output in readers and \
                mapped.ports.get(output) is None:
            alternates[output] = source
            continue
        kept.append(instance)
    readers = collections.Counter()
    for instance in kept:
        for pin, bits in instance.pins.items():
            if pin != "Y":
                readers.update(bits)
    for left, right in mapped.assigns:
        readers.update(right)

    names = {}
    inputs = []
    for port in sorted(ports["cuts"], key=lambda text: int(text.split("_")[1])):
        if readers[port]:
            names[port] = f"cut_{len(inputs)}"
            cut = ports["cuts"][port]
            inputs.append({"port": names[port], "net": cut["net"], "polarity": cut["polarity"],
                           "carriers": cut["carriers"], "other": cut["alternate"]})
    for output, port in alternates.items():
        cut = ports["cuts"][port]
        names[output] = f"cut_{len(inputs)}"
        inputs.append({"port": names[output], "net": cut["net"],
                       "polarity": "inverted" if cut["polarity"] == "same" else "same",
                       "carriers": cut["alternate"], "other": []})
    outputs = []
    for target in targets:
        if not target.get("new"):
            names[target["port"]] = f"drive_{len(outputs)}"
            outputs.append({"port": names[target["port"]], "target": target})

    flops = []
    for key in new_registers:
        state = ports["states"][key]
        next_port = ports["nexts"][key]
        names.setdefault(state, f"n_{len(names)}")
        flops.append({"name": key, "state": state, "next": next_port})

    def net_name(bit):
        if bit in (ZERO, ONE):
            raise Stop("the patch logic drives a constant, and the spares give the logic no tie cell")
        if bit not in names:
            names[bit] = f"n_{len(names)}"
        return names[bit]

    cells = []
    for position, instance in enumerate(kept):
        cells.append({"cell": instance.cell, "name": f"p_{position}",
                      "pins": {pin: net_name(bits[0]) for pin, bits in instance.pins.items() if bits}})
    assigns = [(net_name(left[0]), net_name(right[0])) for left, right in mapped.assigns]
    for flop in flops:
        flop["state"] = net_name(flop["state"])
        flop["next"] = net_name(flop["next"])
    wires = sorted({name for name in names.values() if name.startswith("n_")}, key=lambda text: int(text[2:]))
    return {"inputs": inputs, "outputs": outputs, "cells": cells, "assigns": assigns, "flops": flops,
            "wires": wires}


def final_proof(new, released, patch, alias, new_registers, released_sinks, work, args, log, new_values,
                released_values, mask, cells, targets):
    """Released netlist with the moved pins on the patch against the new synthesis, at every register input,
    clock gate enable, macro pin and output."""
    work = work / "final"
    work.mkdir(parents=True, exist_ok=True)
    plan = proof.Plan()
    for partner, key in alias.items():
        plan.registers[key] = plan.register(partner)

    gold_sinks = {}
    gate_sinks = {}
    for position, key in enumerate(sorted(new.sinks, key=repr)):
        port = f"s_{position}"
        gold_sinks[port] = key
        if key[0] == "reg" and key[1] in new_registers:
            continue
        gate_sinks[port] = released_sinks[key]
    new_ports = {key[1]: port for port, key in gold_sinks.items() if key[0] == "reg" and key[1] in new_registers}

    prefix = "eco_patch__"
    connection = {}
    for item in patch["inputs"]:
        connection[item["port"]] = item["carriers"][0]
    rewires = {}
    for item in patch["outputs"]:
        target = item["target"]
        rewires[(target["instance"], target["pin"])] = [prefix + item["port"]]

    flop_cell = cells[PATCH_FLOP]

    def lines(use):
        def pin_net(net):
            if net in connection:
                return use([connection[net]])
            return use([prefix + net])

        text = []
        for cell in patch["cells"]:
            pins = ", ".join(f".{pin}({pin_net(net)})" for pin, net in cell["pins"].items())
            text.append(f"  {cell['cell']} {prefix}{cell['name']} ({pins});")
        for left, right in patch["assigns"]:
            text.append(f"  assign {pin_net(left)} = {pin_net(right)};")
        for flop in patch["flops"]:
            state = plan.register(flop["name"])
            names = {pin: "1'b0" for pin in flop_cell.inputs}
            names["D"] = pin_net(flop["next"])
            text.append(f"  assign {pin_net(flop['state'])} = {state};")
            text.append(f"  assign {new_ports[flop['name']]} = "
                        f"{netlist.verilog_expression(flop_cell.next_state, names)};")
        return text

    extra = {"inputs": [plan.register(flop["name"]) for flop in patch["flops"]],
             "outputs": [new_ports[flop["name"]] for flop in patch["flops"]], "lines": lines}
    gold_ports = proof.write_side(new, "gold", work / "gold.v", plan, {}, gold_sinks, whole=True)
    gate_ports = proof.write_side(released, "gate", work / "gate.v", plan, {}, gate_sinks, rewires=rewires,
                                  extra=extra, whole=True)
    pairs = [(port, port, False) for port in gold_sinks]
    proof.write_miter(work / "miter.v", gold_ports, gate_ports, top_ports(new), pairs)
    verdicts = proof.prove(work, logic_libraries(new, released), len(pairs), args.timeout, log)
    failing = [describe(gold_sinks[port]) for (port, _, _), good in zip(pairs, verdicts) if not good]

    # Simulation of the patch, to tell a difference from an open proof
    simulated = simulate_patch(patch, targets, new, new_values, released_values, mask, cells)
    return failing, simulated


def simulate_patch(patch, targets, new, new_values, released_values, mask, cells):
    """The first change that the patch gets wrong on the simulated words, or None."""
    from design import compile_cell
    values = {}
    for item in patch["inputs"]:
        values[item["port"]] = released_values[item["carriers"][0]]
    for flop in patch["flops"]:
        for net, (owner, polarity) in new.state_nets.items():
            if owner == flop["name"]:
                values[flop["state"]] = new_values[net] ^ (mask if polarity else 0)
    functions = {}
    pending = [("cell", cell) for cell in patch["cells"]] + [("assign", pair) for pair in patch["assigns"]]
    while pending:
        remaining = []
        for kind, item in pending:
            if kind == "assign":
                if item[1] in values:
                    values[item[0]] = values[item[1]]
                else:
                    remaining.append((kind, item))
                continue
            cell = cells[item["cell"]]
            if not all(item["pins"][pin] in values for pin in cell.inputs):
                remaining.append((kind, item))
                continue
            if cell.name not in functions:
                functions[cell.name] = compile_cell(cell)
            results = functions[cell.name](mask, *[values[item["pins"][pin]] for pin in cell.inputs])
            for pin, value in zip(cell.outputs, results):
                values[item["pins"][pin]] = value
        if len(remaining) == len(pending):
            return "a loop or an open input in the patch"
        pending = remaining
    checks = [(item["port"], item["target"]) for item in patch["outputs"]]
    for flop in patch["flops"]:
        for target in targets:
            if target.get("new") and target["key"][1] == flop["name"]:
                checks.append((flop["next"], target))
    for net, target in checks:
        expected = new_values[target["net"]] ^ (mask if target["invert"] else 0)
        if values.get(net) != expected:
            return describe(target["key"])
    return None


def write_patch(path, patch):
    ports = [item["port"] for item in patch["inputs"]] + [PATCH_CLOCK] + [item["port"] for item in patch["outputs"]]
    lines = ["// Patch of a metal-only ECO, written by eco/eco_patch.py",
             f"module algedi_sdc_eco_patch ({', '.join(ports)});"]
    lines += [f"  input {item['port']};" for item in patch["inputs"]]
    lines.append(f"  input {PATCH_CLOCK};")
    lines += [f"  output {item['port']};" for item in patch["outputs"]]
    lines += [f"  wire {wire};" for wire in patch["wires"]]
    for cell in patch["cells"]:
        pins = ", ".join(f".{pin}({net})" for pin, net in cell["pins"].items())
        lines.append(f"  {cell['cell']} {cell['name']} ({pins});")
    for left, right in patch["assigns"]:
        lines.append(f"  assign {left} = {right};")
    for flop in patch["flops"]:
        lines.append(f"  {PATCH_FLOP} {verilog_name(chr(92) + flop['name'])} (.CLK({PATCH_CLOCK}), "
                     f".D({flop['next']}), .QN({flop['state']}), .SE(), .SI());")
    lines += ["endmodule", ""]
    pathlib.Path(path).write_text("\n".join(lines))


def write_ports(path, patch):
    rows = ["port\tdirection\tpolarity\tconnects"]
    for item in patch["inputs"]:
        rows.append(f"{item['port']}\tinput\t{item['polarity']}\t"
                    f"{' '.join(plain_name(net) for net in item['carriers'])}")
    for item in patch["outputs"]:
        target = item["target"]
        rows.append(f"{item['port']}\toutput\tsame\t{plain_name(target['instance'])}/{target['pin']}")
    pathlib.Path(path).write_text("\n".join(rows) + "\n")


def write_report(path, args, by_name, by_proof, changed, new_registers, vanished, cuts, proofs, patch, counts,
                 times, total, problems, targets):
    lines = [f"released netlist  {args.released}", f"new synthesis     {args.new}", ""]
    lines.append(f"registers matched by name   {len(by_name)}")
    lines.append(f"registers matched by proof  {len(by_proof)}")
    lines += [f"  {key} = {partner} (released)" for key, partner in by_proof]
    lines.append(f"changed                     {len(changed)}")
    for target in targets:
        if not target.get("new"):
            lines.append(f"  {describe(target['key'])}: {plain_name(target['instance'])}/{target['pin']}")
    lines.append(f"new registers               {len(new_registers)}")
    lines += [f"  {key}" for key in new_registers]
    lines.append(f"vanished registers          {len(vanished)}")
    lines += [f"  {key}" for key in vanished]
    lines.append("")
    lines.append(f"cut points                  {len(cuts)} ({len(patch['inputs'])} patch inputs)")
    for item in patch["inputs"]:
        other = f", {len(item['other'])} more inverted" if item["other"] else ""
        lines.append(f"  {item['port']:8s} {item['polarity']:8s}  {plain_name(item['net'])} (new synthesis), "
                     f"{len(item['carriers'])} released nets{other}")
    for round_number, pairs, good in proofs:
        lines.append(f"  proof round {round_number}: {good} of {pairs} candidate pairs proved")
    lines.append("")
    lines.append(f"patch cells                 {sum(counts.values()) + len(patch['flops'])}")
    for cell, count in sorted(counts.items()):
        lines.append(f"  {cell:24s} {count}")
    if patch["flops"]:
        lines.append(f"  {PATCH_FLOP:24s} {len(patch['flops'])}")
    if patch["assigns"]:
        lines.append(f"  rewires without a cell   {len(patch['assigns'])}")
    lines.append("")
    lines.append("run time")
    for step, seconds in times:
        lines.append(f"  {step:40s} {seconds:7.1f} s")
    lines.append(f"  {'total':40s} {total:7.1f} s")
    lines.append("")
    lines.append("not computed or not mapped")
    lines += [f"  {problem}" for problem in problems] or ["  nothing"]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
