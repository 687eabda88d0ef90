"""Reader of gate-level Verilog, bit by bit.

A connection is a list of bit names such as ``scan_in[1]``, ``_0123_`` or
``1'b0``, most significant bit first.
"""

import re
from pathlib import Path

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


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """The netlist of a DEF: ports from its pins, instances from its
    components and their connections from its nets."""
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not design:
        raise NetlistError("%s names no design" % path)
    module = Module(design.group(1))

    body = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    port_nets = {}
    spans = {}
    for entry in (body.group(1) if body else "").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)(.*)", entry, re.S)
        if not match or re.search(r"\+ (SPECIAL|USE (POWER|GROUND))", match.group(3)):
            continue
        pin, net, rest = unescape(match.group(1)), unescape(match.group(2)), match.group(3)
        direction = re.search(r"\+ DIRECTION (\w+)", rest)
        direction = {"INPUT": "input", "OUTPUT": "output"}.get(direction.group(1) if direction else "", "inout")
        bit = re.match(r"^(.*)\[(\d+)\]$", pin)
        base, index = (bit.group(1), int(bit.group(2))) if bit else (pin, None)
        if base not in module.ports:
            module.port_order.append(base)
            module.ports[base] = (direction, None)
        if index is not None:
            spans.setdefault(base, []).append(index)
        port_nets[pin] = net
    for base, indices in spans.items():
        module.ports[base] = (module.ports[base][0], (max(indices), min(indices)))

    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    masters = {}
    for entry in (body.group(1) if body else "").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if match:
            masters[unescape(match.group(1))] = match.group(2)

    body = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    pins = {name: {} for name in masters}
    for entry in (body.group(1) if body else "").split(";\n"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        net = "n:" + unescape(match.group(1))
        connections = match.group(2).split("+", 1)[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            instance, pin = unescape(instance), unescape(pin)
            if instance == "PIN":
                continue
            if instance not in pins:
                raise NetlistError("net %s of %s reaches no component %s" % (net[2:], path, instance))
            pins[instance][pin] = net

    # bus pins of memories and blocks, most significant bit first; a bit
    # that no net reaches is left on a net of its own
    for instance, master in masters.items():
        grouped = {}
        for pin, net in pins[instance].items():
            bit = re.match(r"^(.*)\[(\d+)\]$", pin)
            if bit:
                grouped.setdefault(bit.group(1), {})[int(bit.group(2))] = net
            else:
                grouped[pin] = net
        connections = {}
        for pin, value in grouped.items():
            if isinstance(value, dict):
                connections[pin] = [value.get(index, "open:%s/%s[%d]" % (instance, pin, index))
                                    for index in range(max(value), -1, -1)]
            else:
                connections[pin] = [value]
        module.instances.append((instance, master, connections))

    for bit, direction in module.port_bits():
        net = port_nets.get(bit)
        if net is None:
            continue
        if direction == "input":
            module.assigns.append(("n:" + net, bit))
        else:
            module.assigns.append((bit, "n:" + net))
    return {module.name: module}


def read_any(path):
    return read_def(path) if str(path).endswith(".def") else read(path)


def identifier(name):
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name):
        return name
    return "\\" + name + " "


def reference(bit):
    """A bit as Verilog: a port bit as written, a net of a DEF as an escaped name."""
    if bit.startswith("1'b"):
        return bit
    if bit.startswith(("n:", "open:")):
        return "\\" + bit + " "
    match = re.match(r"^(.*)\[(\d+)\]$", bit)
    if match:
        return "%s[%s]" % (identifier(match.group(1)), match.group(2))
    return identifier(bit)


def write(module, path):
    """Verilog of a module read from a DEF."""
    lines = ["module %s (%s);" % (module.name, ", ".join(module.port_order))]
    for name in module.port_order:
        direction, span = module.ports[name]
        lines.append("  %s %s%s;" % (direction, "[%d:%d] " % span if span else "", name))
    nets = set()
    for _, _, pins in module.instances:
        for bits in pins.values():
            nets.update(bit for bit in bits if bit.startswith(("n:", "open:")))
    for left, right in module.assigns:
        nets.update(bit for bit in (left, right) if bit.startswith("n:"))
    for net in sorted(nets):
        lines.append("  wire %s;" % reference(net))
    for left, right in module.assigns:
        lines.append("  assign %s = %s;" % (reference(left), reference(right)))
    for instance, master, pins in module.instances:
        connections = []
        for pin, bits in pins.items():
            value = reference(bits[0]) if len(bits) == 1 else "{%s}" % ", ".join(reference(bit) for bit in bits)
            connections.append(".%s(%s)" % (pin, value))
        lines.append("  %s %s (%s);" % (master, identifier(instance), ", ".join(connections)))
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def load(paths, work):
    """Modules of netlists or DEFs, the Verilog files that hold them (a DEF's
    written into the working folder) and the name of the first one's top."""
    modules, files, top = {}, [], None
    for path in paths:
        if str(path).endswith(".def"):
            found = read_def(path)
            name = next(iter(found))
            target = Path(work) / ("%s_from_def.v" % name)
            write(found[name], target)
            files.append(str(target))
        else:
            found = read(path)
            name = last_module(path)
            files.append(str(path))
        modules.update(found)
        top = top or name
    return modules, files, top
