"""Functional view of a netlist in functional mode, and its simulation on words of random patterns."""
import hashlib
import random
import re

from netlist import plain_name

ZERO = "1'b0"
ONE = "1'b1"


def register_key(instance_name):
    """A register's name as the RTL gives it: no escape and no synthesis suffix such as $_SDFF_PP0_."""
    return re.sub(r"\$_.*$", "", plain_name(instance_name))


class Node:
    """A logic cell or an assign, in the order of evaluation."""
    __slots__ = ("instance", "inputs", "outputs", "function")

    def __init__(self, instance, inputs, outputs, function):
        self.instance = instance
        self.inputs = inputs
        self.outputs = outputs
        self.function = function


class Design:
    """Sources are the input ports, register states and macro outputs. Sinks are register next states, clock
    gate enables, macro inputs and output ports. scan_en and test_mode are held at 0."""

    def __init__(self, module, cells, held_low, ignored_outputs, spare_pattern=None):
        self.module = module
        self.cells = cells
        self.held_low = set(held_low)
        self.driver = {}
        self.nodes = []
        self.flops = {}
        self.spare_flops = {}
        self.gates = {}
        self.boxes = {}
        self.state_nets = {}
        self.box_nets = {}
        self.input_nets = {}
        self.sinks = {}
        self.dropped = []
        self.readers = {}
        compiled = {}

        def drive(net, what):
            if net in (ZERO, ONE):
                raise ValueError(f"{module.name}: {what} drives a constant")
            if net in self.driver:
                raise ValueError(f"{module.name}: net {plain_name(net)} has two drivers")
            self.driver[net] = what

        for name, (direction, bits) in module.ports.items():
            if direction == "input":
                for bit in bits:
                    drive(bit, ("input", bit))
                    self.input_nets[bit] = bit
            elif direction == "output":
                for bit in bits:
                    if plain_name(bit).split("[")[0] not in ignored_outputs:
                        self.sinks[("out", bit)] = ("net", bit)
            else:
                raise ValueError(f"{module.name}: inout port {name}")

        for left, right in module.assigns:
            for target, source in zip(left, right):
                node = Node(None, [source], [target], None)
                drive(target, ("node", node))
                self.nodes.append(node)

        for instance in module.instances:
            cell = cells.get(instance.cell)
            if cell is None:
                if any(instance.pins.values()):
                    raise ValueError(f"{module.name}: cell {instance.cell} of {plain_name(instance.name)} "
                                     "is in no library")
                self.dropped.append(instance)
                continue
            for pin, bits in instance.pins.items():
                if pin not in cell.inputs and pin not in cell.outputs:
                    raise ValueError(f"{instance.cell} has no pin {pin}")
                if len(bits) != 1 and cell.kind != "box":
                    raise ValueError(f"{plain_name(instance.name)}/{pin} has {len(bits)} bits")
            kind = cell.kind
            if kind == "logic":
                if cell.name not in compiled:
                    compiled[cell.name] = compile_cell(cell)
                inputs = []
                for pin in cell.inputs:
                    bits = instance.pins.get(pin, [])
                    if not bits:
                        raise ValueError(f"{plain_name(instance.name)}/{pin} is not connected")
                    inputs.append(bits[0])
                outputs = [instance.pins[pin][0] if instance.pins.get(pin) else None for pin in cell.outputs]
                node = Node(instance, inputs, outputs, compiled[cell.name])
                for net in outputs:
                    if net is not None:
                        drive(net, ("node", node))
                self.nodes.append(node)
            elif kind == "flop":
                self.add_flop(instance, cell, drive, spare_pattern)
            elif kind == "gate":
                output = cell.outputs[0]
                if instance.pins.get(output):
                    drive(instance.pins[output][0], ("gated", instance.name))
                key = plain_name(instance.name)
                if key in self.gates:
                    raise ValueError(f"{module.name}: two clock gates {key}")
                self.gates[key] = instance
                pins = [cell.enable_pin, cell.test_pin]
                nets = [instance.pins[pin][0] for pin in pins]
                self.sinks[("gate", key)] = ("or", nets, instance.name, pins)
            else:
                key = plain_name(instance.name)
                self.boxes[key] = instance
                for pin, bits in instance.pins.items():
                    for index, net in enumerate(bits):
                        bit = len(bits) - 1 - index
                        if pin in cell.outputs:
                            drive(net, ("box", key, pin, bit))
                            self.box_nets[net] = (key, pin, bit)
                        elif pin not in cell.clock_pins:
                            self.sinks[("box", key, pin, bit)] = ("net", net)

        self.order_nodes()

    def add_flop(self, instance, cell, drive, spare_pattern):
        name = plain_name(instance.name)
        spare = spare_pattern is not None and spare_pattern.match(name)
        key = name if spare else register_key(instance.name)
        table = self.spare_flops if spare else self.flops
        if key in table:
            raise ValueError(f"{self.module.name}: two registers named {key}")
        table[key] = instance
        state, inverse = cell.state
        for pin in cell.outputs:
            if not instance.pins.get(pin):
                continue
            function = cell.functions.get(pin)
            if function == ("var", state):
                polarity = 0
            elif function in (("var", inverse), ("not", ("var", state))):
                polarity = 1
            else:
                raise ValueError(f"{instance.cell}/{pin} is no plain output of its state")
            net = instance.pins[pin][0]
            drive(net, ("state", key, polarity))
            self.state_nets[net] = (key, polarity)
        if not spare:
            nets = {}
            for pin in cell.inputs:
                if pin in cell.clock_pins:
                    continue
                if not instance.pins.get(pin):
                    raise ValueError(f"{name}/{pin} is not connected")
                nets[pin] = instance.pins[pin][0]
            self.sinks[("reg", key)] = ("tree", cell.next_state, nets)

    def order_nodes(self):
        """Nodes that some sink reads, in an order that evaluates each after its inputs."""
        live = set()
        stack = [net for sink in self.sinks.values() for net in sink_nets(sink)]
        while stack:
            net = stack.pop()
            what = self.driver.get(net)
            if what is None:
                if net not in (ZERO, ONE):
                    raise ValueError(f"{self.module.name}: net {plain_name(net)} has no driver")
                continue
            if what[0] == "node" and id(what[1]) not in live:
                live.add(id(what[1]))
                stack.extend(what[1].inputs)
        placed = set()
        order = []
        for node in self.nodes:
            if id(node) not in live or id(node) in placed:
                continue
            stack = [(node, 0)]
            on_path = {id(node)}
            while stack:
                current, index = stack.pop()
                if index < len(current.inputs):
                    stack.append((current, index + 1))
                    what = self.driver.get(current.inputs[index])
                    if what and what[0] == "node" and id(what[1]) not in placed:
                        if id(what[1]) in on_path:
                            raise ValueError(f"{self.module.name}: combinational loop through "
                                             f"{plain_name(current.inputs[index])}")
                        on_path.add(id(what[1]))
                        stack.append((what[1], 0))
                else:
                    on_path.discard(id(current))
                    if id(current) not in placed:
                        placed.add(id(current))
                        order.append(current)
        self.order = order
        self.live = live
        for node in order:
            for net in node.inputs:
                self.readers.setdefault(net, []).append(node)

    def clock_root(self, instance):
        """The port or clock gate that clocks a register, through buffers and inverters."""
        cell = self.cells[instance.cell]
        pin = sorted(cell.clock_pins)[0]
        net = instance.pins[pin][0]
        for _ in range(200):
            what = self.driver.get(net)
            if what is None:
                return ("none", plain_name(net))
            if what[0] == "input":
                return ("port", plain_name(net))
            if what[0] == "gated":
                return ("gate", plain_name(what[1]))
            if what[0] != "node" or len(what[1].inputs) != 1:
                return ("logic", plain_name(net))
            net = what[1].inputs[0]
        return ("deep", plain_name(net))

    def simulate(self, source, width):
        """Values of the live nets: source(key) gives each source word, keys as in source_key()."""
        mask = (1 << width) - 1
        values = {ZERO: 0, ONE: mask}
        for net in self.input_nets:
            values[net] = 0 if plain_name(net).split("[")[0] in self.held_low else source(("in", net))
        for net, (key, polarity) in self.state_nets.items():
            word = source(("state", key))
            values[net] = word ^ mask if polarity else word
        for net, box in self.box_nets.items():
            values[net] = source(("box",) + box)
        for net, what in self.driver.items():
            if what[0] == "gated":
                values[net] = 0
        for node in self.order:
            if node.function is None:
                values[node.outputs[0]] = values[node.inputs[0]]
                continue
            results = node.function(mask, *[values[net] for net in node.inputs])
            for net, value in zip(node.outputs, results):
                if net is not None:
                    values[net] = value
        return values

    def sink_value(self, sink, values, mask):
        kind = sink[0]
        if kind == "net":
            return values[sink[1]]
        if kind == "or":
            result = 0
            for net in sink[1]:
                result |= values[net]
            return result
        tree, nets = sink[1], sink[2]
        return evaluate_word(tree, {pin: values[net] for pin, net in nets.items()}, mask)


def sink_nets(sink):
    if sink[0] == "net":
        return [sink[1]]
    if sink[0] == "or":
        return list(sink[1])
    return list(sink[2].values())


def compile_cell(cell):
    from netlist import python_expression
    names = {pin: f"v{index}" for index, pin in enumerate(cell.inputs)}
    body = ", ".join(python_expression(cell.functions[pin], names) for pin in cell.outputs)
    arguments = ", ".join(["M"] + [names[pin] for pin in cell.inputs])
    return eval(f"lambda {arguments}: ({body},)")


def evaluate_word(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate_word(tree[1], values, mask)
    words = [evaluate_word(item, values, mask) for item in tree[1]]
    result = words[0]
    for word in words[1:]:
        if kind == "and":
            result &= word
        elif kind == "or":
            result |= word
        else:
            result ^= word
    return result


class Patterns:
    """Words of random patterns, the same for the same source key in every design. Each round has its own
    chance of a 1, so that wide compares of mostly-zero or mostly-one words also see both values."""

    ROUNDS = (("even", 1), ("even", 1), ("low", 4), ("high", 4))

    def __init__(self, seed, round_bits=1024):
        self.seed = seed
        self.round_bits = round_bits
        self.width = round_bits * len(self.ROUNDS)
        self.mask = (1 << self.width) - 1
        self.words = {}

    def __call__(self, key):
        word = self.words.get(key)
        if word is None:
            digest = hashlib.sha256(f"{self.seed}:{key!r}".encode()).digest()
            generator = random.Random(digest)
            word = 0
            for index, (bias, draws) in enumerate(self.ROUNDS):
                if bias == "even":
                    part = generator.getrandbits(self.round_bits)
                else:
                    part = generator.getrandbits(self.round_bits)
                    for _ in range(draws - 1):
                        if bias == "low":
                            part &= generator.getrandbits(self.round_bits)
                        else:
                            part |= generator.getrandbits(self.round_bits)
                word |= part << (index * self.round_bits)
            self.words[key] = word
        return word
