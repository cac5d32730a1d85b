# ============================================================================
# cell_models.py : four-state Verilog models from the kit's Liberty
# ============================================================================

import gzip
import re
import sys

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
OPERAND = re.compile(r"\s*(!|\(|\)|\*|&|\+|\||\^|[A-Za-z_][A-Za-z0-9_]*|[01])")


class Cell:

    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.state = None
        self.gate = None


def read_liberty(paths):
    """Cells of the given Liberty files: pins, functions, flop, latch and
    clock-gate groups. Timing and power tables are skipped."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        stack = []
        with opener(path, "rt") as handle:
            for line in handle:
                group = GROUP.match(line)
                attribute = ATTRIBUTE.match(line)
                if group:
                    kind, argument = group.group(1), group.group(2).strip().strip('"')
                    stack.append((kind, argument))
                    if kind == "cell" and len(stack) == 2:
                        cell = cells.setdefault(argument, Cell(argument))
                    elif cell is not None and kind in ("ff", "latch") and len(stack) == 3:
                        cell.state = {"kind": kind, "names": [name.strip() for name in argument.split(",")]}
                elif cell is not None and attribute:
                    record(cell, stack[-1], attribute.group(1), attribute.group(2).strip())
                for _ in range(line.count("}") - line.count("{") + (1 if group else 0)):
                    stack.pop()
                    if len(stack) < 2:
                        cell = None
    return cells


def record(cell, group, key, value):
    kind, argument = group
    if kind == "cell" and key == "clock_gating_integrated_cell":
        cell.gate = dict(cell.gate or {}, style=value)
    elif kind == "pin" and key == "direction":
        cell.pins[argument] = value
    elif kind == "pin" and key in ("function", "state_function"):
        cell.functions[argument] = value
    elif kind == "pin" and key.startswith("clock_gate_") and key.endswith("_pin"):
        cell.gate = cell.gate or {}
        cell.gate[key[len("clock_gate_"):-len("_pin")]] = argument
    elif kind in ("ff", "latch") and cell.state is not None:
        cell.state[key] = value


def expression(text, cell):
    """Liberty Boolean expression as a Verilog expression."""
    result = []
    previous = None
    position = 0
    text = text.strip()
    while position < len(text):
        match = OPERAND.match(text, position)
        if not match:
            sys.exit(f"cell models: {cell}: cannot read function '{text}'")
        token = match.group(1)
        position = match.end()
        operand_start = token in ("!", "(") or re.match(r"[A-Za-z_01]", token)
        if operand_start and previous is not None and (previous == ")" or re.match(r"[A-Za-z_01]", previous)):
            result.append("&")
        result.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(token, token))
        previous = token
    return " ".join(result)


def model(cell):
    inputs = sorted(pin for pin, direction in cell.pins.items() if direction == "input")
    outputs = sorted(pin for pin, direction in cell.pins.items() if direction == "output")
    lines = [f"module {cell.name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    if cell.gate is not None:
        if cell.gate.get("style") != "latch_posedge_precontrol":
            sys.exit(f"cell models: {cell.name}: clock gate style {cell.gate.get('style')} is not modelled")
        clock, enable, test, out = (cell.gate[key] for key in ("clock", "enable", "test", "out"))
        lines += [
            "  reg enabled;",
            f"  always @({clock} or {enable} or {test})",
            f"    if ({clock} === 1'b0)",
            f"      enabled = {enable} | {test};",
            f"    else if ({clock} !== 1'b1)",
            "      enabled = 1'bx;",
            f"  assign {out} = {clock} & enabled;",
        ]
    elif cell.state is not None:
        state, inverse = cell.state["names"]
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};"]
        if any(key in cell.state for key in ("clear", "preset")):
            sys.exit(f"cell models: {cell.name}: asynchronous clear or preset is not modelled")
        if cell.state["kind"] == "ff":
            clock = cell.state["clocked_on"]
            if not re.fullmatch(r"[A-Za-z_]\w*", clock):
                sys.exit(f"cell models: {cell.name}: clock '{clock}' is not modelled")
            following = expression(cell.state["next_state"], cell.name)
            # An edge from or to an unknown clock loads X, so that a clock
            # gate with an unknown enable cannot shift data by accident.
            lines += [
                f"  always @(posedge {clock})",
                f"    {state} <= ({clock} === 1'b1) ? ({following}) : 1'bx;",
            ]
        else:
            enable = expression(cell.state["enable"], cell.name)
            data = expression(cell.state["data_in"], cell.name)
            lines += [
                "  always @*",
                f"    if (({enable}) === 1'b1)",
                f"      {state} = {data};",
                f"    else if (({enable}) !== 1'b0)",
                f"      {state} = 1'bx;",
            ]

    for pin in outputs:
        if cell.gate is not None:
            continue
        if pin not in cell.functions:
            sys.exit(f"cell models: {cell.name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(cell.functions[pin], cell.name)};")
    lines.append("endmodule")
    return "\n".join(lines)


def library(cells, modules):
    """Models of every master that the netlists use. Kit cells get a model,
    cells without pins (taps, fillers) an empty module. Macros and the
    netlists' own modules come from their own files."""
    used = {}
    for module in modules.values():
        for instance in module.instances.values():
            used.setdefault(instance.master, []).append(instance)
    text = ["// Generated by tests/scan/cell_models.py from the kit's Liberty files.", "`timescale 1ns/1ps", ""]
    for master in sorted(used):
        if master in modules:
            continue
        if master in cells:
            text += [model(cells[master]), ""]
        elif all(not instance.pins for instance in used[master]):
            text += [f"module {master} ();", "endmodule", ""]
    return "\n".join(text)

