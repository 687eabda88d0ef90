"""Reader of gate-level Verilog, bit by bit.

A connection is a list of bit names such as ``scan_in[1]``, ``_0123_`` or
``1'b0``, most significant bit first.
"""

import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=#])
""", re.X)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.wires = {}
        self.instances = []
        self.assigns = []

    def width(self, name):
        if name in self.ports:
            return self.ports[name][1]
        return self.wires.get(name)

    def bits(self, name):
        """Bit names of a whole net or port, most significant first."""
        span = self.width(name)
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]

    def port_bits(self):
        found = []
        for name in self.port_order:
            direction = self.ports[name][0]
            found += [(bit, direction) for bit in self.bits(name)]
        return found


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", "", text, flags=re.M)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        yield kind, value


def constant_bits(value):
    match = re.match(r"(\d*)'[sS]?([bBhHdDoO])(.+)", value)
    if not match:
        width, digits = 32, bin(int(value))[2:]
    else:
        width = int(match.group(1) or 32)
        base = match.group(2).lower()
        digits = match.group(3).replace("_", "").lower()
        if base == "h":
            digits = "".join(c * 4 if c in "xz?" else format(int(c, 16), "04b") for c in digits)
        elif base == "o":
            digits = "".join(c * 3 if c in "xz?" else format(int(c, 8), "03b") for c in digits)
        elif base == "d":
            digits = bin(int(digits))[2:]
    digits = digits.rjust(width, "0")[-width:]
    return ["1'b%s" % c for c in digits]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.items[position] if position < len(self.items) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if value is None:
            raise NetlistError("unexpected end of the netlist")
        if expected is not None and value != expected:
            raise NetlistError("expected '%s', found '%s'" % (expected, value))
        self.index += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range_(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        """Bits of a connection: a name, a bit or part select, a constant or a concatenation."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            found = []
            while True:
                found += self.expression(module)
                if self.take() == "}":
                    return found
        if kind == "number":
            return constant_bits(self.take())
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
            self.take("]")
            return ["%s[%d]" % (name, high)]
        return module.bits(name)

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                value = self.take()
                if value != ",":
                    module.port_order.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout"):
                self.take()
                if self.peek()[1] == "wire":
                    self.take()
                span = self.range_() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()
                    module.ports[name] = (value, span)
                    if name not in module.port_order:
                        module.port_order.append(name)
                    if self.take() == ";":
                        break
            elif value in ("wire", "tri", "supply0", "supply1"):
                self.take()
                span = self.range_() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()
                    if span is not None:
                        module.wires[name] = span
                    if self.take() == ";":
                        break
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError("assign of %d bits from %d in %s" % (len(left), len(right), module.name))
                module.assigns += list(zip(left, right))
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise NetlistError("cannot read '%s' in module %s" % (value, module.name))

    def instance(self, module):
        master = self.take()
        if self.peek()[1] == "#":
            raise NetlistError("parameter override on %s in %s" % (master, module.name))
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((name, master, pins))

    def modules(self):
        found = {}
        while self.peek()[1] is not None:
            if self.peek()[1] == "module":
                module = self.module()
                found[module.name] = module
            else:
                self.take()
        return found


def read(path):
    with open(path) as handle:
        return Parser(handle.read()).modules()


def last_module(path):
    """Name of the last module in a file, the top by the layout tools' habit."""
    with open(path) as handle:
        names = re.findall(r"^\s*module\s+\\?(\S+?)\s*[(;]", handle.read(), re.M)
    if not names:
        raise NetlistError("%s holds no module" % path)
    return names[-1]
