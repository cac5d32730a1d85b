#!/usr/bin/env python3
# ============================================================================
# view_tables.py : slew tables into a level's Liberty view
# ============================================================================
"""Replace the boundary arcs of a write_timing_model view by the tables of
view_tables.tcl: checks by data and clock slew, clock-to-output delays by
clock slew and load. The level's VIEW_MARGIN (ps, from its settings file)
is added to every check, and to the delays of a late view or taken from
those of an early one (EDGE late or early).

VIEW_LOAD_METHOD (environment) is release-1.0 or fresh, as in
view_tables.tcl. With fresh, each clock-to-output table gets its own load
axis: the grid's external loads plus the output pin's capacitance, since
the timer that reads the view adds that capacitance to the port's load
before it looks the table up (the top's scan_out[31] at SS: 12.82 fF for a
load of 4 fF and a pin of 8.82 fF)."""

import os
import re
import sys
from collections import defaultdict

import settings

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)')
TABLE = re.compile(r'^(\s*)(rise_constraint|fall_constraint|cell_rise|cell_fall)\(([^)]*)\)\s*\{')
TEMPLATES_END = re.compile(r'^\s*type\s*\(')
CAPACITANCE = re.compile(r'^\s*capacitance\s*:\s*([-0-9.eE+]+)\s*;')

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}


def read_tables(path):
    """{(kind, pin, clock, transition): {(index_1, index_2): ps}}"""
    tables = defaultdict(dict)
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
            kind, pin, clock, transition, first, second, value = fields
            point = (float(first), float(second))
            if point in tables[(kind, pin, clock, transition)]:
                sys.exit(f"{path}:{number}: a second figure for {kind} {pin} {clock} {transition} "
                         f"at {first}, {second}")
            tables[(kind, pin, clock, transition)][point] = float(value)
    return tables


def axes(table):
    return tuple(sorted({key[0] for key in table})), tuple(sorted({key[1] for key in table}))


def join(values):
    return ", ".join(f"{value:g}" for value in values)


def template(name, variable_1, variable_2, index_1, index_2):
    return [f"  lu_table_template({name}) {{\n",
            f"    variable_1 : {variable_1};\n",
            f"    variable_2 : {variable_2};\n",
            f"    index_1(\"{join(index_1)}\");\n",
            f"    index_2(\"{join(index_2)}\");\n",
            "  }\n"]


def table_lines(indent, group, name, table, index_1, index_2, where, margin, load_shift=None):
    rows = []
    for first in index_1:
        row = []
        for second in index_2:
            if (first, second) not in table:
                sys.exit(f"view_tables: {where} has no figure at {first}, {second}")
            row.append(f"{table[(first, second)] + margin:.5f}")
        rows.append('"' + ", ".join(row) + '"')
    axes_lines = []
    if load_shift is not None:
        axes_lines = [f"{indent}  index_1(\"{join(index_1)}\");\n",
                      f"{indent}  index_2(\"{join(round(load + load_shift, 5) for load in index_2)}\");\n"]
    return [f"{indent}{group}({name}) {{\n"] + axes_lines + [
            f"{indent}  values({', '.join(rows)});\n",
            f"{indent}}}\n"]


def first_value(lines):
    match = re.search(r'values\("\s*([-0-9.eE+]+)', "".join(lines))
    return float(match.group(1)) if match else None


def main(model_path, tables_path, out_path, settings_path, edge):
    margin_text = settings.read(settings_path).get("VIEW_MARGIN", "")
    try:
        margin = float(margin_text)
    except ValueError:
        sys.exit(f"view_tables: {settings_path} gives no VIEW_MARGIN")
    if edge not in ("late", "early") or margin < 0:
        sys.exit(f"view_tables: margin {margin_text} and edge {edge} not understood")
    delay_margin = margin if edge == "late" else -margin
    load_method = os.environ.get("VIEW_LOAD_METHOD", "")
    if load_method not in ("release-1.0", "fresh"):
        sys.exit(f"view_tables: VIEW_LOAD_METHOD '{load_method}' is neither release-1.0 nor fresh")
    tables = read_tables(tables_path)
    checks = {key: table for key, table in tables.items() if key[0] != "delay"}
    delays = {key: table for key, table in tables.items() if key[0] == "delay"}
    if not checks and not delays:
        sys.exit(f"view_tables: {tables_path} holds no figure")
    check_axes = {axes(table) for table in checks.values()}
    delay_axes = {axes(table) for table in delays.values()}
    if len(check_axes) > 1 or len(delay_axes) > 1:
        sys.exit("view_tables: the tables do not share one grid")

    lines = open(model_path).readlines()
    out = []
    used = set()
    pin = related = kind = capacitance = None
    templates_written = False
    shifts = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if not templates_written and TEMPLATES_END.match(line):
            if checks:
                out += template("constraint_by_slew", "constrained_pin_transition",
                                "related_pin_transition", *check_axes.pop())
            if delays:
                out += template("delay_by_slew", "input_net_transition",
                                "total_output_net_capacitance", *delay_axes.pop())
            templates_written = True
        match = PIN.match(line)
        if match:
            pin, related, kind, capacitance = match.group(1), None, None, None
        match = CAPACITANCE.match(line)
        if match and pin is not None:
            capacitance = float(match.group(1))
        match = RELATED.match(line)
        if match:
            related = match.group(1)
        match = TYPE.match(line)
        if match:
            kind = match.group(1)
        match = TABLE.match(line)
        if match and pin is not None:
            indent, group, _ = match.groups()
            end = index
            while lines[end].strip() != "}":
                end += 1
            block = lines[index:end + 1]
            transition = "rise" if "rise" in group else "fall"
            if kind in CHECKS:
                key = (CHECKS[kind], pin, related, transition)
                source, name, added = checks, "constraint_by_slew", margin
            elif kind == "rising_edge":
                key = ("delay", pin, related, transition)
                source, name, added = delays, "delay_by_slew", delay_margin
            else:
                key, source = None, {}
            if key in source:
                index_1, index_2 = axes(source[key])
                shift = None
                if source is delays and load_method == "fresh":
                    if capacitance is None:
                        sys.exit(f"view_tables: output {pin} has no capacitance ahead of its delay table")
                    shift = capacitance
                new = table_lines(indent, group, name, source[key], index_1, index_2, " ".join(key), added, shift)
                before = first_value(block)
                if before is not None:
                    shifts.append((source[key][(index_1[0], index_2[0])] + added - before, key))
                out += new
                used.add(key)
                index = end + 1
                continue
        out.append(line)
        index += 1

    if not templates_written:
        sys.exit(f"view_tables: no type group in {model_path} to put the templates before")
    unused = sorted(set(tables) - used)
    if unused:
        sys.exit(f"view_tables: {len(unused)} arcs have no place in the view, first {' '.join(unused[0])}")
    with open(out_path, "w") as handle:
        handle.writelines(out)

    kept = sum(1 for line in lines if "(scalar)" in line and ("constraint" in line))
    patched_checks = sum(1 for key in used if key[0] != "delay")
    patched_delays = len(used) - patched_checks
    print(f"view_tables: {patched_checks} check tables and {patched_delays} delay tables "
          f"replace the model's ({kept} scalar checks before), with {margin:g} ps of margin")
    for label, wanted in (("setup", "setup"), ("hold", "hold"), ("delay", "delay")):
        moved = [shift for shift, key in shifts if key[0] == wanted]
        if moved:
            print(f"view_tables: {label} at the smallest slews moved {min(moved):+.1f} to {max(moved):+.1f} ps")


if __name__ == "__main__":
    if len(sys.argv) != 6:
        sys.exit("usage: view_tables.py MODEL.lib TABLES OUT.lib SETTINGS late|early")
    main(*sys.argv[1:])
