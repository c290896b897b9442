"""Reader for flat or hierarchical gate-level Verilog, as synthesis and layout write it."""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.S | re.X)

OUTPUT_PINS = re.compile(r"^(Y|Q|QN|GCLK|CON|SN|H|L|rd_out(\[\d+\])?)$")


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"cannot read the netlist near: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        yield kind, match.group(kind)
    if position != len(text):
        raise ValueError(f"cannot read the netlist near: {text[position:position + 40]!r}")


def constant_bits(text):
    """Bits of a sized or plain constant, most significant first."""
    if "'" not in text:
        return [c for c in format(int(text), "032b")]
    width, value = text.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = list(format(int(digits), "b"))
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += [digit.replace("?", "z")] * per_digit
            else:
                bits += list(format(int(digit, 16), f"0{per_digit}b"))
    width = int(width) if width else len(bits)
    bits = bits[-width:] if len(bits) >= width else ["0"] * (width - len(bits)) + bits
    return bits


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared signal, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self, offset=0):
        at = self.index + offset
        return self.items[at] if at < len(self.items) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if expected is not None and value != expected:
            raise ValueError(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def identifier(self):
        kind, value = self.peek()
        if kind not in ("name", "escaped"):
            raise ValueError(f"expected a name, found {value!r}")
        self.index += 1
        return value

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def skip_to(self, symbol):
        depth = 0
        while True:
            value = self.take()
            if value is None:
                raise ValueError(f"no {symbol!r} before the end")
            if value in "([{":
                depth += 1
            elif value in ")]}":
                depth -= 1
            elif value == symbol and depth == 0:
                return

    def expression(self, module):
        """Bits of an expression, most significant first: names or constants '0', '1', 'x', 'z'."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            replicated = self.peek()[0] == "number" and self.peek(1)[1] == "{"
            count = 1
            if replicated:
                count = int(self.take())
                self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    break
            if replicated:
                self.take("}")
            return bits * count
        if kind == "number":
            self.take()
            return [("const", bit) for bit in constant_bits(value)]
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            self.index -= 1
            self.skip_to(")")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                value = self.take()
                if value in ("input", "output", "inout", "wire", "logic"):
                    continue
                if value == "[":
                    self.index -= 1
                    self.range()
                    continue
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")

        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"):
                self.take()
                if self.peek()[1] in ("wire", "logic", "reg"):
                    self.take()
                span = self.range() if self.peek()[1] == "[" else None
                while True:
                    name = self.identifier()
                    if span:
                        module.ranges[name] = span
                    if value in ("input", "output", "inout"):
                        module.direction[name] = value
                    if value in ("supply0", "supply1"):
                        module.assigns.append(([name], [("const", value[-1])]))
                    separator = self.take()
                    if separator == ";":
                        break
                continue
            if value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
                continue
            if kind in ("name", "escaped"):
                cell = self.identifier()
                if self.peek()[1] == "#":
                    self.take("#")
                    self.skip_to(")")
                name = self.identifier()
                self.take("(")
                pins = {}
                while self.peek()[1] != ")":
                    if self.peek()[1] == ",":
                        self.take()
                        continue
                    self.take(".")
                    pin = self.identifier()
                    self.take("(")
                    pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, pins))
                continue
            raise ValueError(f"cannot read {value!r} in module {module.name}")


def read_modules(paths):
    modules = {}
    for path in paths:
        parser = Parser(open(path).read())
        while parser.peek()[1] is not None:
            if parser.peek()[1] != "module":
                parser.take()
                continue
            module = parser.module()
            modules[module.name] = module
    return modules


def plain(name):
    return name.lstrip("\\")


class Design:
    """The hierarchy below one top module, flattened to leaf cells and net bits."""

    def __init__(self, modules, top):
        if top not in modules:
            raise ValueError(f"no module {top} in the netlist")
        self.modules = modules
        self.top = modules[top]
        self.parent = {}
        self.cells = {}
        self.pins = {}
        self.cell_counts = {}
        self.walk(self.top, "", {})

    def find(self, node):
        root = node
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(node, node) != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if isinstance(second, tuple):
                first, second = second, first
            self.parent[second] = first

    def node(self, prefix, bit):
        return bit if isinstance(bit, tuple) else prefix + plain(bit)

    def walk(self, module, prefix, outside):
        for name, bits in outside.items():
            inner = module.bits(name)
            if len(bits) != len(inner):
                raise ValueError(f"{prefix}{name}: {len(bits)} bits outside, {len(inner)} inside")
            for a, b in zip(inner, bits):
                self.join(prefix + plain(a), b)
        for left, right in module.assigns:
            width = min(len(left), len(right))
            for a, b in zip(left[-width:], right[-width:]):
                self.join(self.node(prefix, a), self.node(prefix, b))
        for cell, name, pins in module.instances:
            path = prefix + plain(name)
            if cell in self.modules:
                connected = {pin: [self.node(prefix, bit) for bit in bits] for pin, bits in pins.items()}
                self.walk(self.modules[cell], path + "/", connected)
                continue
            self.cells[path] = cell
            self.cell_counts[cell] = self.cell_counts.get(cell, 0) + 1
            for pin, bits in pins.items():
                if len(bits) == 1:
                    self.pins[(path, pin)] = self.node(prefix, bits[0])
                else:
                    for index, bit in enumerate(reversed(bits)):
                        self.pins[(path, f"{pin}[{index}]")] = self.node(prefix, bit)

    def port_bits(self, name):
        return [plain(bit) for bit in self.top.bits(name)]

    def drivers(self):
        """Each net to the leaf output pins or top inputs that drive it."""
        found = {}
        for (path, pin), node in self.pins.items():
            if OUTPUT_PINS.match(pin):
                found.setdefault(self.find(node), []).append((path, pin))
        for name in self.top.ports:
            if self.top.direction.get(name) == "input":
                for bit in self.port_bits(name):
                    found.setdefault(self.find(bit), []).append(("PORT", bit))
        return found
