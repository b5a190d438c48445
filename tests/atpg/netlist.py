# Flat Verilog netlist reader

import re

TOKEN = re.compile(r"""
    (\s+)
  | (//[^\n]*|/\*.*?\*/)
  | \\(\S+)
  | (\d+'[bBhHdDoO][0-9a-fA-F_xXzZ]+|\d+)
  | ([A-Za-z_][A-Za-z0-9_$]*)
  | ([()\[\]{},;:.=])
  | (.)
""", re.S | re.X)

CONSTANT0 = "1'b0"
CONSTANT1 = "1'b1"


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}  # pin or bus name -> list of nets, most significant first


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = []
        self.directions = {}   # port name -> input or output
        self.ranges = {}       # bus name -> (msb, lsb)
        self.instances = []
        self.assigns = []      # (target net, source net)

    def bits(self, name):
        """Nets of a declared name, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        found = []
        for port in self.ports:
            if self.directions.get(port) == direction:
                found.extend(self.bits(port))
        return found


def constant_bits(text):
    size, _, rest = text.partition("'")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "")
    if base == "b":
        value = digits
    elif base == "h":
        value = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
    elif base == "o":
        value = "".join(format(int(d, 8), "03b") for d in digits)
    else:
        value = format(int(digits), "b")
    width = int(size)
    value = value.rjust(width, "0")[-width:]
    out = []
    for ch in value:
        if ch not in "01":
            raise NetlistError(f"constant {text} holds x or z")
        out.append(CONSTANT1 if ch == "1" else CONSTANT0)
    return out


def read(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    for match in TOKEN.finditer(text):
        space, comment, escaped, number, name, symbol, bad = match.groups()
        if space or comment:
            continue
        if bad:
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"{path}:{line}: unexpected character {bad!r}")
        if escaped is not None:
            tokens.append(("name", escaped, match.start()))
        elif number is not None:
            tokens.append(("number", number, match.start()))
        elif name is not None:
            tokens.append(("name", name, match.start()))
        else:
            tokens.append(("symbol", symbol, match.start()))
    return Parser(path, text, tokens).parse()


class Parser:
    def __init__(self, path, text, tokens):
        self.path = path
        self.text = text
        self.tokens = tokens
        self.position = 0
        self.netlist = Netlist()

    def error(self, message):
        offset = self.tokens[min(self.position, len(self.tokens) - 1)][2] if self.tokens else 0
        line = self.text.count("\n", 0, offset) + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else ("end", "", len(self.text))

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] == "end":
            self.error("unexpected end of file")
        if (kind and token[0] != kind) or (value and token[1] != value):
            self.error(f"expected {value or kind}, found {token[1]!r}")
        self.position += 1
        return token[1]

    def parse(self):
        netlist = self.netlist
        self.take("name", "module")
        netlist.module = self.take("name")
        self.take("symbol", "(")
        while self.peek()[1] != ")":
            netlist.ports.append(self.take("name"))
            if self.peek()[1] == ",":
                self.take()
        self.take("symbol", ")")
        self.take("symbol", ";")
        while True:
            keyword = self.peek()
            if keyword[0] != "name":
                self.error(f"unexpected {keyword[1]!r}")
            if keyword[1] == "endmodule":
                self.take()
                break
            if keyword[1] in ("input", "output", "inout", "wire"):
                self.declaration()
            elif keyword[1] == "assign":
                self.assignment()
            else:
                self.instance()
        if self.peek()[0] != "end":
            self.error("text after endmodule")
        for port in netlist.ports:
            if port not in netlist.directions:
                self.error(f"port {port} has no direction")
        return netlist

    def range(self):
        self.take("symbol", "[")
        msb = int(self.take("number"))
        self.take("symbol", ":")
        lsb = int(self.take("number"))
        self.take("symbol", "]")
        return msb, lsb

    def declaration(self):
        kind = self.take()
        if kind == "inout":
            self.error("inout ports are not supported")
        bounds = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take("name")
            if bounds:
                self.netlist.ranges[name] = bounds
            if kind in ("input", "output"):
                self.netlist.directions[name] = kind
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take("symbol", ";")
            return

    def expression(self):
        """Nets of an expression, most significant first."""
        token = self.peek()
        if token[1] == "{":
            self.take()
            nets = []
            while True:
                nets.extend(self.expression())
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.take("symbol", "}")
                return nets
        if token[0] == "number":
            self.take()
            if "'" not in token[1]:
                self.error(f"unsized constant {token[1]}")
            return constant_bits(token[1])
        name = self.take("name")
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take("number"))
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take("number"))
                self.take("symbol", "]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("symbol", "]")
            return [f"{name}[{high}]"]
        return self.netlist.bits(name)

    def assignment(self):
        self.take("name", "assign")
        target = self.expression()
        self.take("symbol", "=")
        source = self.expression()
        self.take("symbol", ";")
        if len(target) != len(source):
            self.error("assignment of unequal widths")
        self.netlist.assigns.extend(zip(target, source))

    def instance(self):
        cell = self.take("name")
        name = self.take("name")
        item = Instance(name, cell)
        self.take("symbol", "(")
        while self.peek()[1] != ")":
            self.take("symbol", ".")
            pin = self.take("name")
            self.take("symbol", "(")
            nets = [] if self.peek()[1] == ")" else self.expression()
            self.take("symbol", ")")
            if pin in item.pins:
                self.error(f"{name}: pin {pin} connected twice")
            item.pins[pin] = nets
            if self.peek()[1] == ",":
                self.take()
        self.take("symbol", ")")
        self.take("symbol", ";")
        self.netlist.instances.append(item)
