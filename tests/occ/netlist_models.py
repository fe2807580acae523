"""OCC netlist cell models."""

import gzip
import itertools
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "scan"))

import cell_models
from cell_models import LibertyError

STATETABLE = re.compile(r'statetable\s*\(\s*"([^"]*)"\s*,\s*"([^"]*)"\s*\)\s*\{\s*\\?\s*table\s*:\s*"([^"]*)"')
LEVELS = {"L": (0,), "H": (1,), "-": (0, 1)}


def liberty_body(platform, master):
    """Return the Liberty text of one sequential cell."""
    match = re.fullmatch(r"(\w+)_ASAP7_75t_(L|R|SL)", master)
    if not match:
        raise LibertyError(f"{master} is not an ASAP7 standard cell")
    vt = cell_models.VT_TAGS[match.group(2)]
    library = pathlib.Path(platform) / "lib" / "NLDM"
    paths = sorted(library.glob(f"asap7sc7p5t_SEQ_{vt}_SS_nldm_*.lib*"))
    if not paths:
        raise LibertyError(f"no SEQ {vt} Liberty file under {library}")
    opener = gzip.open if paths[0].suffix == ".gz" else open
    with opener(paths[0], "rt") as handle:
        text = handle.read()
    start = re.search(rf"(?m)^\s*cell\s*\(\s*\"?{master}\"?\s*\)\s*\{{", text)
    if not start:
        raise LibertyError(f"no Liberty cell for {master}")
    return text[start.start():cell_models.group_end(text, start.start())]


def pin_with(body, attribute):
    for pin in re.finditer(r"(?m)^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        pin_body = body[pin.start():cell_models.group_end(body, pin.start())]
        if re.search(rf"(?m)^\s*{attribute}\s*:\s*true\s*;", pin_body):
            return pin.group(1)
    raise LibertyError(f"no pin with {attribute}")


def gate_model(cell, body):
    """Write a precontrol clock gate as a latch from its statetable.

    Every row is checked against the rule of the gate type (the latch
    follows ENA | SE while CLK is low and holds while CLK is high), and the
    table must cover every input level. An unknown input that no row
    matches makes the latch unknown.
    """
    kind = cell_models.attribute(body, "clock_gating_integrated_cell")
    if kind != "latch_posedge_precontrol":
        raise LibertyError(f"{cell.name} is a {kind} clock gate")
    clock = pin_with(body, "clock_gate_clock_pin")
    enable = pin_with(body, "clock_gate_enable_pin")
    test = pin_with(body, "clock_gate_test_pin")

    # Read the statetable
    match = STATETABLE.search(body)
    if not match:
        raise LibertyError(f"{cell.name} has no statetable")
    inputs = match.group(1).split()
    state = match.group(2).strip()
    if sorted(inputs) != sorted([clock, enable, test]):
        raise LibertyError(f"{cell.name} statetable inputs {inputs}")
    rows = []
    for text in match.group(3).replace("\\", " ").split(","):
        fields = [field.split() for field in text.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs) or len(fields[2]) != 1:
            raise LibertyError(f"{cell.name} statetable row {text.strip()!r}")
        if any(level not in LEVELS for level in fields[0] + fields[1]) or fields[2][0] not in "LHN":
            raise LibertyError(f"{cell.name} statetable row {text.strip()!r}")
        rows.append((dict(zip(inputs, fields[0])), fields[1][0] if fields[1] else "-", fields[2][0]))

    # Check each row against the gate rule
    def rule(values, current):
        return values[enable] | values[test] if values[clock] == 0 else current

    covered = set()
    for levels, current_level, next_level in rows:
        choices = [LEVELS[levels[name]] for name in inputs]
        for combination in itertools.product(*choices):
            values = dict(zip(inputs, combination))
            for current in LEVELS[current_level]:
                result = {"L": 0, "H": 1, "N": current}[next_level]
                if result != rule(values, current):
                    raise LibertyError(f"{cell.name} statetable row {levels} gives {next_level}, "
                                       f"not the {kind} rule")
                covered.add((combination, current))
    for combination in itertools.product((0, 1), repeat=len(inputs)):
        for current in (0, 1):
            if (combination, current) not in covered:
                raise LibertyError(f"{cell.name} statetable has no row for "
                                   f"{dict(zip(inputs, combination))} with {state} {current}")

    # Write the latch, table rows first
    ports = list(cell.outputs) + cell.inputs
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    lines += [f"    output {pin};" for pin in cell.outputs]
    lines += [f"    input {pin};" for pin in cell.inputs]
    lines.append(f"    reg {state};")
    lines.append(f"    always @({' or '.join(cell.inputs)}) begin")
    keyword = "if"
    for levels, current_level, next_level in rows:
        terms = [name if levels[name] == "H" else f"!{name}" for name in inputs if levels[name] != "-"]
        if current_level != "-":
            terms.append(state if current_level == "H" else f"!{state}")
        condition = " && ".join(terms) if terms else "1'b1"
        value = {"L": "1'b0", "H": "1'b1", "N": state}[next_level]
        lines.append(f"        {keyword} ({condition}) {state} = {value};")
        keyword = "else if"
    lines.append(f"        else {state} = 1'bx;")
    lines.append("    end")
    for pin, function in cell.outputs.items():
        lines.append(f"    assign {pin} = {cell_models.Expression(function).verilog()};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", len(rows)


def write_models(platform, masters, path):
    """Write every master as a zero-delay model and return notes on the gates."""
    cells = cell_models.read_cells(platform, sorted(masters))
    notes = []
    text = []
    for name, cell in sorted(cells.items()):
        if cell.clock_gate:
            model, row_count = gate_model(cell, liberty_body(platform, name))
            text.append(model)
            notes.append(f"{name} is a latch from its {row_count}-row statetable")
        elif cell.is_sequential() and not (cell.flop or cell.latch):
            raise LibertyError(f"no model for sequential cell {name}")
        else:
            text.append(cell_models.verilog_model(cell))
    pathlib.Path(path).write_text("".join(text))
    return notes
