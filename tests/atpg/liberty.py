# Liberty cell functions

import gzip
import os
import re

NOT, AND, OR, XOR, CONST0, CONST1 = range(6)


class LibertyError(Exception):
    pass


class Program:
    """Straight-line code over input registers: op k writes register inputs + k."""

    def __init__(self, inputs):
        self.inputs = list(inputs)
        self.code = []
        self.result = []

    def emit(self, op, a=0, b=0):
        self.code.append((op, a, b))
        return len(self.inputs) + len(self.code) - 1

    def key(self):
        return (len(self.inputs), tuple(self.code), tuple(self.result))

    def run(self, values):
        """Three-valued run; None is X."""
        registers = list(values)
        for op, a, b in self.code:
            if op >= CONST0:
                registers.append(0 if op == CONST0 else 1)
                continue
            x = registers[a]
            y = registers[b]
            if op == NOT:
                r = None if x is None else 1 - x
            elif op == AND:
                r = 0 if (x == 0 or y == 0) else (1 if (x == 1 and y == 1) else None)
            elif op == OR:
                r = 1 if (x == 1 or y == 1) else (0 if (x == 0 and y == 0) else None)
            else:
                r = None if (x is None or y is None) else x ^ y
            registers.append(r)
        return [registers[i] for i in self.result]


# Boolean expressions of the Liberty function syntax
EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\].]*)|([01])|(.))")


def parse_expression(text):
    """Parse a function string into nested tuples: ('var', name), ('const', v), (op, ...)."""
    tokens = []
    for match in EXPRESSION_TOKEN.finditer(text):
        name, constant, symbol = match.groups()
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol and not symbol.isspace():
            tokens.append(("op", symbol))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else ("end", None)

    def take():
        token = peek()
        position[0] += 1
        return token

    def starts_operand(token):
        return token[0] in ("name", "const") or token == ("op", "(") or token == ("op", "!")

    def primary():
        token = take()
        if token[0] == "name":
            node = ("var", token[1])
        elif token[0] == "const":
            node = ("const", token[1])
        elif token == ("op", "("):
            node = disjunction()
            if take() != ("op", ")"):
                raise LibertyError(f"unbalanced parentheses in '{text}'")
        elif token == ("op", "!"):
            return ("not", primary_postfix())
        else:
            raise LibertyError(f"unexpected {token[1]!r} in '{text}'")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def primary_postfix():
        return primary()

    def exclusive():
        node = primary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
                node = ("and", node, exclusive())
            elif starts_operand(token):
                node = ("and", node, exclusive())
            else:
                return node

    def disjunction():
        node = conjunction()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            node = ("or", node, conjunction())
        return node

    node = disjunction()
    if peek()[0] != "end":
        raise LibertyError(f"trailing {peek()[1]!r} in '{text}'")
    return node


def variables(node, found=None):
    found = set() if found is None else found
    if node[0] == "var":
        found.add(node[1])
    for child in node[1:]:
        if isinstance(child, tuple):
            variables(child, found)
    return found


def compile_into(program, node, registers, substitute=None):
    """Emit code for node; registers maps a variable to its register."""
    kind = node[0]
    if kind == "var":
        name = node[1]
        if substitute and name in substitute:
            return compile_into(program, substitute[name], registers)
        if name not in registers:
            raise LibertyError(f"function names {name}, which is no input")
        return registers[name]
    if kind == "const":
        return program.emit(CONST1 if node[1] else CONST0)
    if kind == "not":
        return program.emit(NOT, compile_into(program, node[1], registers, substitute))
    op = {"and": AND, "or": OR, "xor": XOR}[kind]
    a = compile_into(program, node[1], registers, substitute)
    b = compile_into(program, node[2], registers, substitute)
    return program.emit(op, a, b)


def make_program(inputs, expressions, substitute=None):
    program = Program(inputs)
    registers = {name: k for k, name in enumerate(inputs)}
    for node in expressions:
        program.result.append(compile_into(program, node, registers, substitute))
    return program


class CellModel:
    """What the ATPG needs of one cell: its kind, pins and functions."""

    def __init__(self, name):
        self.name = name
        self.kind = "comb"        # comb, flop, latch, gate (clock gate) or macro
        self.inputs = []          # input pin names, Liberty order
        self.outputs = []         # output pin names
        self.buses = {}           # macro bus names and their direction
        self.functions = {}       # output pin -> expression
        self.state = None         # ff or latch variable names (var1, var2)
        self.next_state = None
        self.clocked_on = None
        self.clear = None
        self.preset = None
        self.clear_preset = None
        self.data_in = None
        self.enable = None
        self.gate_enable = None   # clock gate: enable latched while the clock is low
        self.gate_clock = None
        self.clock_pins = set()   # inputs marked as clocks

    def direction(self, pin):
        base = pin.split("[")[0]
        if pin in self.inputs or base in self.inputs:
            return "input"
        if pin in self.outputs or base in self.outputs:
            return "output"
        if base in self.buses:
            return self.buses[base]
        return None


def strip(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"\\\s*\n", " ", text)


def block_end(text, start):
    """Index just past the brace that closes the group opened at text[start]."""
    depth = 0
    for match in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise LibertyError("unterminated group")


GROUP_OPEN = re.compile(r"\b([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*\"?([^\")]*?)\"?\s*\)\s*\{")


def top_groups(text, keyword):
    """(argument, body) of each group of that keyword directly in text."""
    found = []
    position = 0
    while True:
        match = GROUP_OPEN.search(text, position)
        if not match:
            return found
        end = block_end(text, match.end() - 1)
        if match.group(1) == keyword:
            found.append((match.group(2), text[match.end():end - 1]))
        position = end


def own_text(body):
    """The body with its subgroups cut out."""
    out = []
    position = 0
    for match in re.compile(r"\{").finditer(body):
        if match.start() < position:
            continue
        out.append(body[position:match.start()])
        position = block_end(body, match.start())
    out.append(body[position:])
    return "".join(out)


def attribute(text, name):
    match = re.search(r"\b" + name + r"\s*:\s*(\"[^\"]*\"|[^;\s]+)\s*;", text)
    if not match:
        return None
    return match.group(1).strip('"')


def read_cell(name, body):
    cell = CellModel(name)
    body_own = own_text(body)
    for pin, pin_body in top_groups(body, "pin"):
        own = own_text(pin_body)
        direction = attribute(own, "direction")
        if attribute(own, "clock") == "true":
            cell.clock_pins.add(pin)
        if direction == "input":
            cell.inputs.append(pin)
        elif direction == "output":
            cell.outputs.append(pin)
            function = attribute(own, "function")
            state_function = attribute(own, "state_function")
            if function:
                cell.functions[pin] = parse_expression(function)
            elif state_function:
                cell.functions[pin] = parse_expression(state_function)
        elif direction == "internal":
            continue
        else:
            raise LibertyError(f"{name}: pin {pin} has direction {direction}")
    for bus, bus_body in top_groups(body, "bus"):
        cell.buses[bus] = attribute(own_text(bus_body), "direction")

    flops = top_groups(body, "ff")
    latches = top_groups(body, "latch")
    tables = re.search(r"statetable\s*\(\s*\"([^\"]*)\"\s*,\s*\"([^\"]*)\"\s*\)\s*\{\s*table\s*:\s*\"([^\"]*)\"",
                       body)
    if flops:
        cell.kind = "flop"
        arguments, group = flops[0]
        cell.state = [a.strip().strip('"') for a in arguments.split(",")]
        cell.next_state = parse_expression(attribute(group, "next_state"))
        cell.clocked_on = parse_expression(attribute(group, "clocked_on"))
        for key in ("clear", "preset"):
            value = attribute(group, key)
            setattr(cell, key, parse_expression(value) if value else None)
        cell.clear_preset = attribute(group, "clear_preset_var1")
    elif latches:
        cell.kind = "latch"
        arguments, group = latches[0]
        cell.state = [a.strip().strip('"') for a in arguments.split(",")]
        cell.data_in = parse_expression(attribute(group, "data_in"))
        cell.enable = parse_expression(attribute(group, "enable"))
    elif attribute(body_own, "clock_gating_integrated_cell") and tables:
        cell.kind = "gate"
        read_gate_table(cell, tables.group(1).split(), tables.group(2).split(), tables.group(3))
    elif cell.buses or (cell.outputs and not cell.functions):
        cell.kind = "macro"
    for pin in cell.outputs:
        if cell.kind in ("comb",) and pin not in cell.functions:
            raise LibertyError(f"{name}: output {pin} has no function")
    return cell


def read_gate_table(cell, inputs, outputs, table):
    """Enable of a latch-based clock gate, from the table rows with the clock low."""
    if len(outputs) != 1:
        raise LibertyError(f"{cell.name}: clock gate table with {len(outputs)} outputs")
    gclk = [pin for pin in cell.outputs if pin in cell.functions]
    if len(gclk) != 1:
        raise LibertyError(f"{cell.name}: clock gate without one gated output")
    clocks = variables(cell.functions[gclk[0]]) - {outputs[0]}
    if len(clocks) != 1:
        raise LibertyError(f"{cell.name}: gated output names no single clock")
    cell.gate_clock = clocks.pop()
    terms = []
    for row in table.split(","):
        fields = row.replace(":", " : ").split()
        if not fields:
            continue
        separators = [k for k, f in enumerate(fields) if f == ":"]
        values = fields[:separators[0]]
        result = fields[separators[-1] + 1:]
        if len(values) != len(inputs) or len(result) != 1:
            raise LibertyError(f"{cell.name}: bad clock gate table row '{row.strip()}'")
        row_values = dict(zip(inputs, values))
        if row_values[cell.gate_clock] not in ("L",):
            continue
        if result[0] == "H":
            factors = []
            for pin in inputs:
                if pin == cell.gate_clock:
                    continue
                if row_values[pin] == "H":
                    factors.append(("var", pin))
                elif row_values[pin] == "L":
                    factors.append(("not", ("var", pin)))
            term = ("const", 1)
            for factor in factors:
                term = factor if term == ("const", 1) else ("and", term, factor)
            terms.append(term)
        elif result[0] != "L":
            raise LibertyError(f"{cell.name}: clock gate row '{row.strip()}' is no plain level")
    enable = ("const", 0)
    for term in terms:
        enable = term if enable == ("const", 0) else ("or", enable, term)
    cell.gate_enable = enable


def library_files(platform):
    folder = os.path.join(platform, "lib", "NLDM")
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            matches = sorted(f for f in os.listdir(folder)
                             if f.startswith(f"asap7sc7p5t_{group}_{vt}_TT_nldm_"))
            if not matches:
                raise LibertyError(f"no {group} {vt} Liberty file in {folder}")
            files.append(os.path.join(folder, matches[-1]))
    return files


CELL_OPEN = re.compile(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def load_cells(platform, wanted):
    """CellModel of each wanted cell name, from the kit's Liberty files."""
    wanted = set(wanted)
    cells = {}
    for path in library_files(platform):
        text = read_text(path)
        for match in CELL_OPEN.finditer(text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = block_end(text, match.end() - 1)
            cells[name] = read_cell(name, strip(text[match.end():end - 1]))
    # the macros have a Liberty file each
    folder = os.path.join(platform, "lib", "NLDM")
    for name in sorted(wanted - set(cells)):
        path = os.path.join(folder, name + ".lib")
        if not os.path.exists(path):
            continue
        text = strip(read_text(path))
        match = re.search(r"\bcell\s*\(\s*\"?" + name + r"\"?\s*\)\s*\{", text)
        if match:
            end = block_end(text, match.end() - 1)
            cell = read_cell(name, text[match.end():end - 1])
            cell.kind = "macro"
            cells[name] = cell
    return cells
