"""Reader for flat structural Verilog as the layout tools write it."""
import re

TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=])")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        """Bit names of a port or wire, most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def width(self, name):
        return len(self.bits(name))


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(^|\s)//[^\n]*", " ", text)
    position = 0
    result = []
    while True:
        match = TOKEN.match(text, position)
        if not match:
            rest = text[position:].strip()
            if rest:
                raise NetlistError(f"cannot read the netlist at: {rest[:60]!r}")
            return result
        result.append(match.group(1))
        position = match.end()


def net_name(token):
    # An escaped name ends at white space and stands for itself.
    return token[1:] if token.startswith("\\") else token


class Parser:
    def __init__(self, items):
        self.items = items
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.items[position] if position < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError("the netlist ends early")
        item = self.items[self.index]
        if expected is not None and item != expected:
            raise NetlistError(f"expected {expected!r} and found {item!r} near token {self.index}")
        self.index += 1
        return item

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self):
        """A list of bit terms, most significant first. A term is a name, a
        name with a bit index, a whole bus name, or a constant."""
        if self.peek() == "{":
            self.take("{")
            terms = []
            while True:
                terms += self.expression()
                if self.take() == "}":
                    return terms
        item = self.take()
        if "'" in item:
            width, value = item.split("'")
            digits = value[1:].replace("_", "")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            if re.search(r"[xXzZ]", digits):
                return [("x", None)] * int(width)
            number = int(digits, base)
            return [("const", (number >> bit) & 1) for bit in reversed(range(int(width)))]
        name = net_name(item)
        if self.peek() == "[":
            self.take("[")
            bit = int(self.take())
            self.take("]")
            return [("net", f"{name}[{bit}]")]
        return [("bus", name)]


def read(paths):
    """Modules of every file, by name."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            parser = Parser(tokens(handle.read()))
        while parser.peek() is not None:
            parser.take("module")
            module = read_module(parser)
            modules[module.name] = module
    return modules


def read_module(parser):
    module = Module(net_name(parser.take()))
    if parser.peek() == "(":
        parser.take("(")
        while parser.peek() != ")":
            item = parser.take()
            if item != ",":
                module.ports.append(net_name(item))
        parser.take(")")
    parser.take(";")
    while True:
        item = parser.take()
        if item == "endmodule":
            return module
        if item in ("input", "output", "inout", "wire"):
            declared = parser.range() if parser.peek() == "[" else None
            while True:
                name = net_name(parser.take())
                if declared:
                    module.ranges[name] = declared
                if item != "wire":
                    module.directions[name] = item
                if parser.take() == ";":
                    break
        elif item == "assign":
            left = parser.expression()
            parser.take("=")
            right = parser.expression()
            parser.take(";")
            module.assigns.append((left, right))
        else:
            cell = item
            name = net_name(parser.take())
            parser.take("(")
            pins = {}
            while parser.peek() != ")":
                if parser.peek() == ",":
                    parser.take(",")
                    continue
                parser.take(".")
                pin = parser.take()
                parser.take("(")
                pins[pin] = parser.expression() if parser.peek() != ")" else []
                parser.take(")")
            parser.take(")")
            parser.take(";")
            module.instances[name] = (cell, pins)


def expand(module, terms):
    """Bit names for a list of terms, most significant first."""
    bits = []
    for kind, value in terms:
        if kind == "bus":
            bits += module.bits(value)
        elif kind == "net":
            bits.append(value)
        else:
            bits.append(f"<{kind}:{value}>")
    return bits
