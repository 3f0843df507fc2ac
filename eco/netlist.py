"""Readers of flat Verilog netlists and of the Liberty functions of their cells."""
import gzip
import re

# Liberty


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.clock_pins = set()
        self.functions = {}
        self.state = None
        self.next_state = None
        self.enable_pin = None
        self.test_pin = None
        self.gate = False

    @property
    def kind(self):
        if self.gate:
            return "gate"
        if self.state:
            return "flop"
        if self.outputs and all(pin in self.functions for pin in self.outputs):
            return "logic"
        return "box"


def parse_function(text):
    """Liberty function to a tree of ('var', n), ('const', v), ('not', x), ('and'|'or'|'xor', [..])."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*+&|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        items = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            items.append(parse_xor())
        return items[0] if len(items) == 1 else ("or", items)

    def parse_xor():
        items = [parse_and()]
        while peek() == "^":
            take()
            items.append(parse_and())
        return items[0] if len(items) == 1 else ("xor", items)

    def parse_and():
        items = [parse_unary()]
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            items.append(parse_unary())
        return items[0] if len(items) == 1 else ("and", items)

    def parse_unary():
        if peek() == "!":
            take()
            node = ("not", parse_unary())
        elif peek() == "(":
            take()
            node = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        else:
            token = take()
            if token is None:
                raise ValueError(f"short function {text!r}")
            node = ("const", int(token)) if token in ("0", "1") else ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text!r}")
    return tree


def function_inputs(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] == "not":
        function_inputs(tree[1], found)
    elif tree[0] != "const":
        for item in tree[1]:
            function_inputs(item, found)
    return found


def python_expression(tree, names):
    """Bitwise form over Python integers, with the all-ones mask M."""
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M ^ {python_expression(tree[1], names)})"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(python_expression(item, names) for item in tree[1]) + ")"


def verilog_expression(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "1'b1" if tree[1] else "1'b0"
    if kind == "not":
        return f"~{verilog_expression(tree[1], names)}"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(verilog_expression(item, names) for item in tree[1]) + ")"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    results = [evaluate(item, values) for item in tree[1]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) % 2


def group_body(text, open_brace):
    """Text between the brace at open_brace and its partner."""
    depth = 0
    for match in re.compile(r"[{}]").finditer(text, open_brace):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return text[open_brace + 1:match.start()]
    raise ValueError("unbalanced Liberty group")


def top_level(body):
    """The body with its nested groups taken out, so attributes of the group itself remain."""
    out = []
    depth = 0
    last = 0
    for match in re.finditer(r"[{}]", body):
        if match.group() == "{":
            if depth == 0:
                out.append(body[last:match.start()])
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                last = match.end()
    out.append(body[last:] if depth == 0 else "")
    return "".join(out)


def read_liberty(paths, wanted):
    """Cells named in wanted, from the first library that holds each."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = group_body(text, match.end() - 1)
            cell = Cell(name)
            cell.library = path
            own = top_level(body)
            cell.gate = "clock_gating_integrated_cell" in own
            for group in re.finditer(r"\b(pin|bus|ff)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{", body):
                kind, label = group.group(1), group.group(2).strip()
                attributes = top_level(group_body(body, group.end() - 1))
                if kind == "ff":
                    cell.state = [part.strip() for part in label.split(",")]
                    next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", attributes)
                    cell.next_state = parse_function(next_state.group(1))
                    continue
                if "[" in label:
                    continue
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", attributes)
                if not direction or direction.group(1) == "internal":
                    continue
                if direction.group(1) == "output":
                    if label not in cell.outputs:
                        cell.outputs.append(label)
                else:
                    if label not in cell.inputs:
                        cell.inputs.append(label)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", attributes)
                if function and direction.group(1) == "output":
                    cell.functions[label] = parse_function(function.group(1))
                if re.search(r"\bclock\s*:\s*true", attributes) or re.search(r"clock_gate_clock_pin\s*:\s*true",
                                                                              attributes):
                    cell.clock_pins.add(label)
                if re.search(r"clock_gate_enable_pin\s*:\s*true", attributes):
                    cell.enable_pin = label
                if re.search(r"clock_gate_test_pin\s*:\s*true", attributes):
                    cell.test_pin = label
            cells[name] = cell
    return cells


# Verilog

TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|"
                   r"[A-Za-z_][A-Za-z0-9_$]*|\d+|\S", re.S)


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.assigns = []


def verilog_name(key):
    """A net bit's key as Verilog: escaped names keep their backslash and get the closing space."""
    if key.startswith("\\"):
        return key + " "
    return key


def plain_name(key):
    """A net or instance name without Verilog escapes, as the layout database names it."""
    if key.startswith("\\"):
        return key[1:].replace(" [", "[")
    return key


def constant_bits(token):
    size, _, value = token.partition("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise ValueError(f"constant {token} holds x or z")
    number = int(digits, base)
    width = int(size) if size else 32
    return ["1'b1" if (number >> bit) & 1 else "1'b0" for bit in range(width - 1, -1, -1)]


def read_verilog(path):
    """The first module of a flat structural netlist, with every connection as a list of bit keys, MSB first."""
    with open(path) as handle:
        text = handle.read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*", "(*"))]
    count = len(tokens)
    position = 0

    def fail(message):
        raise ValueError(f"{path}: {message} (token {position} of {count})")

    def take():
        nonlocal position
        if position >= count:
            fail("ends before endmodule")
        position += 1
        return tokens[position - 1]

    def expect(token):
        got = take()
        if got != token:
            fail(f"'{token}' expected, '{got}' found")

    def expression():
        """Tokens of one expression, up to a top-level ',' ')' ';' or '='."""
        nonlocal position
        start = position
        depth = 0
        while True:
            if position >= count:
                fail("ends inside an expression")
            token = tokens[position]
            if token in ("{", "(", "["):
                depth += 1
            elif token in ("}", "]") or (token == ")" and depth > 0):
                depth -= 1
            elif depth == 0 and token in (",", ")", ";", "="):
                return tokens[start:position]
            position += 1

    while position < count and tokens[position] != "module":
        position += 1
    if position >= count:
        fail("no module")
    take()
    module = Module(take())
    if tokens[position] == "(":
        take()
        while tokens[position] != ")":
            token = take()
            if token != ",":
                module.port_order.append(token)
        take()
    expect(";")

    while True:
        token = take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            bounds = None
            if tokens[position] == "[":
                take()
                msb = int(take())
                expect(":")
                lsb = int(take())
                expect("]")
                bounds = (msb, lsb)
            while True:
                name = take()
                if bounds:
                    module.vectors[name] = bounds
                if token in ("input", "output", "inout"):
                    module.ports[name] = token
                separator = take()
                if separator == ";":
                    break
                if separator != ",":
                    fail(f"unexpected '{separator}' in a declaration")
        elif token == "assign":
            while True:
                left = expression()
                expect("=")
                right = expression()
                module.assigns.append((left, right))
                if take() == ";":
                    break
        else:
            cell = token
            if tokens[position] == "#":
                take()
                expect("(")
                expression()
                expect(")")
            name = take()
            expect("(")
            pins = {}
            if tokens[position] == ")":
                take()
            else:
                while True:
                    expect(".")
                    pin = take()
                    expect("(")
                    pins[pin] = expression()
                    expect(")")
                    separator = take()
                    if separator == ")":
                        break
                    if separator != ",":
                        fail(f"unexpected '{separator}' in the pins of {name}")
            expect(";")
            module.instances.append(Instance(cell, name, pins))

    # Bits of every connection
    def bits(part):
        out = []
        index = 0
        while index < len(part):
            token = part[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            if "'" in token:
                out.extend(constant_bits(token))
                index += 1
                continue
            if re.fullmatch(r"\d+", token):
                fail(f"unsized constant {token} in a connection")
            name = token
            index += 1
            if index < len(part) and part[index] == "[":
                if index + 2 < len(part) and part[index + 2] == ":":
                    high, low = int(part[index + 1]), int(part[index + 3])
                    index += 5
                else:
                    high = low = int(part[index + 1])
                    index += 3
                step = -1 if high >= low else 1
                out.extend(bit_key(name, bit) for bit in range(high, low + step, step))
            elif name in module.vectors:
                high, low = module.vectors[name]
                step = -1 if high >= low else 1
                out.extend(bit_key(name, bit) for bit in range(high, low + step, step))
            else:
                out.append(name)
        return out

    def bit_key(name, bit):
        return f"{name} [{bit}]" if name.startswith("\\") else f"{name}[{bit}]"

    for instance in module.instances:
        instance.pins = {pin: bits(part) for pin, part in instance.pins.items()}
    module.assigns = [(bits(left), bits(right)) for left, right in module.assigns]
    for left, right in module.assigns:
        if len(left) != len(right):
            raise ValueError(f"{path}: an assign of {len(right)} bits to {len(left)}")
    for name in module.port_order:
        if name not in module.ports:
            fail(f"port {name} has no direction")
        module.ports[name] = (module.ports[name], bits([name]))
    return module
