import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<string>"[^"]*")
""", re.X | re.S)

CONSTANTS = ("1'b0", "1'b1")


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = []
        self.directions = {}
        self.instances = {}
        self.ranges = {}

    def port_bits(self, direction):
        bits = []
        for port in self.ports:
            if self.directions.get(port) == direction:
                bits.extend(self.expand(port))
        return bits

    def expand(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        return [name]


def tokenize(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            yield "name", value[1:]
        else:
            yield kind, value


def constant_bits(text):
    size, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    width = int(size) if size else 32
    return ["1'b%d" % ((value >> index) & 1) for index in range(width - 1, -1, -1)]


def read_netlist(path, top=None):
    with open(path) as stream:
        tokens = list(tokenize(stream.read()))
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] == ("name", "module"):
            netlist = Netlist()
            position = parse_module(tokens, position + 1, netlist)
            modules[netlist.name] = netlist
        else:
            position += 1
    if top:
        return modules[top]
    if len(modules) != 1:
        raise ValueError("%s: expected one module, found %d" % (path, len(modules)))
    return next(iter(modules.values()))


def parse_module(tokens, position, netlist):
    netlist.name = tokens[position][1]
    position += 1
    if tokens[position][1] == "(":
        depth = 0
        while True:
            kind, value = tokens[position]
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    break
            elif kind == "name" and value not in ("input", "output", "inout", "wire", "logic"):
                netlist.ports.append(value)
            position += 1
    while tokens[position][1] != ";":
        position += 1
    position += 1
    while position < len(tokens):
        kind, value = tokens[position]
        if value == "endmodule":
            return position + 1
        if value in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            position = parse_declaration(tokens, position, netlist)
        elif value == "assign":
            position = parse_assign(tokens, position + 1, netlist)
        elif kind == "name":
            position = parse_instance(tokens, position, netlist)
        else:
            position += 1
    return position


def parse_range(tokens, position):
    high = int(tokens[position + 1][1])
    low = int(tokens[position + 3][1])
    return (high, low), position + 5


def parse_declaration(tokens, position, netlist):
    direction = tokens[position][1]
    position += 1
    bounds = None
    while True:
        kind, value = tokens[position]
        if value == "[":
            bounds, position = parse_range(tokens, position)
            continue
        if value == ";":
            return position + 1
        if kind == "name" and value not in ("wire", "reg", "logic", "signed"):
            if bounds:
                netlist.ranges[value] = bounds
            if direction in ("input", "output", "inout"):
                netlist.directions[value] = direction
                if value not in netlist.ports:
                    netlist.ports.append(value)
        position += 1


def parse_expression(tokens, position, netlist):
    kind, value = tokens[position]
    if value == "{":
        bits = []
        position += 1
        while tokens[position][1] != "}":
            if tokens[position][1] == ",":
                position += 1
                continue
            part, position = parse_expression(tokens, position, netlist)
            bits.extend(part)
        return bits, position + 1
    if kind == "number":
        return constant_bits(value if "'" in value else "32'd" + value), position + 1
    if kind == "name":
        position += 1
        if position < len(tokens) and tokens[position][1] == "[":
            first = int(tokens[position + 1][1])
            if tokens[position + 2][1] == ":":
                second = int(tokens[position + 3][1])
                step = -1 if first >= second else 1
                bits = ["%s[%d]" % (value, index) for index in range(first, second + step, step)]
                return bits, position + 5
            return ["%s[%d]" % (value, first)], position + 3
        return netlist.expand(value), position
    raise ValueError("unexpected %r in an expression" % (value,))


def parse_assign(tokens, position, netlist):
    left, position = parse_expression(tokens, position, netlist)
    position += 1
    right, position = parse_expression(tokens, position, netlist)
    for target, source in zip(left, right[-len(left):]):
        instance = Instance("assign:%s" % target, "assign")
        instance.pins = {"A": source, "Y": target}
        netlist.instances[instance.name] = instance
    return position + 1


def parse_instance(tokens, position, netlist):
    master = tokens[position][1]
    position += 1
    if tokens[position][1] == "#":
        depth = 0
        position += 1
        while True:
            if tokens[position][1] == "(":
                depth += 1
            elif tokens[position][1] == ")":
                depth -= 1
                if depth == 0:
                    position += 1
                    break
            position += 1
    instance = Instance(tokens[position][1], master)
    position += 2
    while tokens[position][1] != ")":
        if tokens[position][1] == ",":
            position += 1
            continue
        pin = tokens[position + 1][1]
        position += 3
        if tokens[position][1] == ")":
            bits = []
            concatenated = False
        else:
            concatenated = tokens[position][1] == "{"
            bits, position = parse_expression(tokens, position, netlist)
        position += 1
        if len(bits) == 1 and not concatenated:
            instance.pins[pin] = bits[0]
        else:
            width = len(bits)
            for offset, bit in enumerate(bits):
                instance.pins["%s[%d]" % (pin, width - 1 - offset)] = bit
    netlist.instances[instance.name] = instance
    while tokens[position][1] != ";":
        position += 1
    return position + 1


def base_pin(pin):
    return pin.split("[", 1)[0]
