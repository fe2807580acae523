"""Zero-delay Verilog cell models from Liberty."""

import gzip
import pathlib
import re

VT_TAGS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
FAMILIES = ["SIMPLE", "INVBUF", "AO", "OA", "SEQ"]


class LibertyError(Exception):
    pass


class Expression:
    """Parse a Liberty function into a tree that prints as Verilog."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]|\S", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise LibertyError(f"cannot parse function {text!r}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_and()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("|", node, self.parse_and())
        return node

    # Liberty binds AND looser than XOR, and a space between operands is AND
    def parse_and(self):
        node = self.parse_xor()
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            node = ("&", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_unary()
        while self.peek() == "^":
            self.take()
            node = ("^", node, self.parse_unary())
        return node

    def parse_unary(self):
        token = self.take()
        if token == "!":
            node = ("~", self.parse_unary())
        elif token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise LibertyError("unbalanced parenthesis")
        elif token is not None and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*|[01]", token):
            node = token
        else:
            raise LibertyError(f"unexpected token {token!r}")
        while self.peek() == "'":
            self.take()
            node = ("~", node)
        return node

    def verilog(self, node=None):
        node = self.tree if node is None else node
        if isinstance(node, str):
            return {"0": "1'b0", "1": "1'b1"}.get(node, node)
        if node[0] == "~":
            return f"~{self.verilog(node[1])}"
        return f"({self.verilog(node[1])} {node[0]} {self.verilog(node[2])})"

    def names(self, node=None):
        node = self.tree if node is None else node
        if isinstance(node, str):
            return set() if node in ("0", "1") else {node}
        return set().union(*(self.names(child) for child in node[1:]))

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        if isinstance(node, str):
            return {"0": 0, "1": 1}.get(node, values.get(node))
        if node[0] == "~":
            return 1 - self.evaluate(values, node[1])
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        return {"|": left | right, "&": left & right, "^": left ^ right}[node[0]]


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.flop = None
        self.latch = None
        self.clock_gate = False
        self.macro = False

    def is_sequential(self):
        return bool(self.flop or self.latch or self.clock_gate or self.macro)


def group_end(text, start):
    """Index just past the brace group that opens at or after start."""
    depth = 0
    for match in re.finditer(r"[{}]", text[start:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return start + match.end()
    raise LibertyError("unterminated group")


def attribute(text, name):
    match = re.search(rf"(?m)^\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;", text)
    return match.group(1).strip() if match else None


def parse_cell(name, body):
    cell = Cell(name)
    cell.clock_gate = attribute(body, "clock_gating_integrated_cell") is not None
    pins = list(re.finditer(r"(?m)^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
    for pin in pins:
        pin_body = body[pin.start():group_end(body, pin.start())]
        direction = attribute(pin_body, "direction")
        if direction == "input":
            cell.inputs.append(pin.group(1))
        elif direction == "output":
            function = attribute(pin_body, "function")
            state = attribute(pin_body, "state_function")
            cell.outputs[pin.group(1)] = function if function is not None else state
        elif direction != "internal":
            raise LibertyError(f"{name} pin {pin.group(1)} has direction {direction}")
    for kind in ("ff", "latch"):
        match = re.search(rf"(?m)^\s*{kind}\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{{", body)
        if not match:
            continue
        group = body[match.start():group_end(body, match.start())]
        if attribute(group, "clear") or attribute(group, "preset"):
            raise LibertyError(f"{name} has an asynchronous clear or preset")
        if kind == "ff":
            cell.flop = (match.group(1), match.group(2), attribute(group, "clocked_on"),
                         attribute(group, "next_state"))
        else:
            cell.latch = (match.group(1), match.group(2), attribute(group, "enable"),
                          attribute(group, "data_in"))
    for pin, function in cell.outputs.items():
        if function is None:
            raise LibertyError(f"{name} output {pin} has no function")
    return cell


def read_cells(platform, masters):
    """Find each master in the slow Liberty files of its Vt and parse it."""
    wanted = {}
    for master in masters:
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(L|R|SL)", master)
        if not match:
            raise LibertyError(f"{master} is not an ASAP7 standard cell")
        wanted.setdefault(VT_TAGS[match.group(2)], set()).add(master)
    cells = {}
    library = pathlib.Path(platform) / "lib" / "NLDM"
    for vt, names in sorted(wanted.items()):
        for family in FAMILIES:
            paths = sorted(library.glob(f"asap7sc7p5t_{family}_{vt}_SS_nldm_*.lib*"))
            if not paths:
                raise LibertyError(f"no {family} {vt} Liberty file under {library}")
            path = paths[0]
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as handle:
                text = handle.read()
            for match in re.finditer(r"(?m)^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
                if match.group(1) in names:
                    body = text[match.start():group_end(text, match.start())]
                    cells[match.group(1)] = parse_cell(match.group(1), body)
    missing = sorted(set(masters) - set(cells))
    if missing:
        raise LibertyError("no Liberty cell for " + " ".join(missing))
    return cells


def edge(clock):
    expression = Expression(clock)
    if isinstance(expression.tree, str):
        return f"posedge {expression.tree}"
    if expression.tree[0] == "~" and isinstance(expression.tree[1], str):
        return f"negedge {expression.tree[1]}"
    raise LibertyError(f"clock {clock!r} is not a single pin")


def verilog_model(cell):
    """Write one cell as a zero-delay module.

    Flops and latches update with nonblocking assignments, so that every
    clock edge has reached every flop through the tree before any flop
    output changes.
    """
    ports = list(cell.outputs) + cell.inputs
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    for pin in cell.outputs:
        lines.append(f"    output {pin};")
    for pin in cell.inputs:
        lines.append(f"    input {pin};")
    if cell.flop:
        state, inverse, clock, next_state = cell.flop
        lines.append(f"    reg {state};")
        lines.append(f"    wire {inverse} = ~{state};")
        lines.append(f"    always @({edge(clock)}) {state} <= {Expression(next_state).verilog()};")
    elif cell.latch:
        state, inverse, enable, data = cell.latch
        lines.append(f"    reg {state};")
        lines.append(f"    wire {inverse} = ~{state};")
        lines.append(f"    always @* if ({Expression(enable).verilog()}) {state} <= {Expression(data).verilog()};")
    elif cell.clock_gate:
        if sorted(cell.inputs) != ["CLK", "ENA", "SE"]:
            raise LibertyError(f"{cell.name} is not a precontrol clock gate")
        lines.append("    reg IQ;")
        lines.append("    always @* if (!CLK) IQ = ENA | SE;")
    for pin, function in cell.outputs.items():
        lines.append(f"    assign {pin} = {Expression(function).verilog()};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"
