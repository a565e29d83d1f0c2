import gzip
import re

HEADER = re.compile(r'^\s*(\w+)\s*\(\s*"?([^)"]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(\S))")


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.kind = "comb"
        self.state = None
        self.next_state = None
        self.clocked_on = None
        self.area = 0.0
        self.clocks = set()

    @property
    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths, macro_paths=()):
    cells = {}
    for path in list(paths) + list(macro_paths):
        for cell in parse_file(path):
            if path in macro_paths:
                cell.kind = "macro"
                cell.functions = {}
            cells[cell.name] = cell
    return cells


def parse_file(path):
    stack = []
    cell = None
    with open_text(path) as stream:
        for line in stream:
            header = HEADER.match(line)
            if header:
                group, name = header.group(1), header.group(2).strip()
                stack.append((group, name))
                if group == "cell" and len(stack) == 2:
                    cell = Cell(name)
                elif cell and group in ("ff", "latch"):
                    cell.kind = group
                    cell.state = [part.strip() for part in name.split(",")]
                elif cell and group == "statetable":
                    cell.kind = "icg"
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and cell and stack:
                    record_attribute(cell, stack, attribute.group(1), attribute.group(2).strip())
            for _ in range(line.count("{") - (1 if header else 0)):
                stack.append(("", ""))
            for _ in range(line.count("}")):
                closed = stack.pop()
                if closed[0] == "cell" and cell:
                    yield cell
                    cell = None


def record_attribute(cell, stack, key, value):
    group, name = stack[-1]
    if group in ("pin", "bus") and len(stack) == 3:
        if key == "direction":
            cell.directions[name] = value
        elif key == "function":
            cell.functions[name] = value
        elif key in ("clock", "clock_gate_clock_pin") and value == "true":
            cell.clocks.add(name)
    elif group in ("ff", "latch"):
        if key in ("next_state", "data_in"):
            cell.next_state = value
        elif key in ("clocked_on", "enable"):
            cell.clocked_on = value
    elif group == "cell" and key == "clock_gating_integrated_cell":
        cell.kind = "icg"
    elif group == "cell" and key == "area":
        cell.area = float(value)


# BOOLEAN EXPRESSIONS
# A function becomes a tree of ('var', name), ('const', 0|1), ('not', x), ('and', a, b), ('or', a, b),
# ('xor', a, b). Juxtaposition is AND, as Liberty allows.

def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        if match.group(1):
            tokens.append(("var", match.group(1)))
        elif match.group(2):
            tokens.append(("const", int(match.group(2))))
        elif match.group(3).strip():
            tokens.append(("op", match.group(3)))
    tree, rest = parse_or(tokens, 0)
    if rest != len(tokens):
        raise ValueError("unparsed function: %s" % text)
    return tree


def parse_or(tokens, index):
    left, index = parse_xor(tokens, index)
    while index < len(tokens) and tokens[index] in (("op", "+"), ("op", "|")):
        right, index = parse_xor(tokens, index + 1)
        left = ("or", left, right)
    return left, index


def parse_xor(tokens, index):
    left, index = parse_and(tokens, index)
    while index < len(tokens) and tokens[index] == ("op", "^"):
        right, index = parse_and(tokens, index + 1)
        left = ("xor", left, right)
    return left, index


def parse_and(tokens, index):
    left, index = parse_unary(tokens, index)
    while index < len(tokens):
        token = tokens[index]
        if token in (("op", "*"), ("op", "&")):
            right, index = parse_unary(tokens, index + 1)
        elif token[0] in ("var", "const") or token in (("op", "("), ("op", "!")):
            right, index = parse_unary(tokens, index)
        else:
            break
        left = ("and", left, right)
    return left, index


def parse_unary(tokens, index):
    token = tokens[index]
    if token == ("op", "!"):
        operand, index = parse_unary(tokens, index + 1)
        return ("not", operand), index
    if token == ("op", "("):
        inner, index = parse_or(tokens, index + 1)
        if index >= len(tokens) or tokens[index] != ("op", ")"):
            raise ValueError("unbalanced parenthesis")
        index += 1
        node = inner
    elif token[0] in ("var", "const"):
        node, index = token, index + 1
    else:
        raise ValueError("unexpected token %r" % (token,))
    while index < len(tokens) and tokens[index] == ("op", "'"):
        node = ("not", node)
        index += 1
    return node, index


def expression_variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            expression_variables(child, found)
    return found


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return evaluate(tree[1], values, mask) ^ mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def to_python(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return "(%s^M)" % to_python(tree[1], names)
    symbol = {"and": "&", "or": "|", "xor": "^"}[kind]
    return "(%s%s%s)" % (to_python(tree[1], names), symbol, to_python(tree[2], names))


def to_verilog(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "1'b1" if tree[1] else "1'b0"
    if kind == "not":
        return "~%s" % to_verilog(tree[1], names)
    symbol = {"and": "&", "or": "|", "xor": "^"}[kind]
    return "(%s %s %s)" % (to_verilog(tree[1], names), symbol, to_verilog(tree[2], names))
