# ============================================================================
# four_state.py : four-state reset simulation in Icarus
# ============================================================================

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models
import netlist
import scan_chains


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return f"{command[0]} timed out after {timeout} s (log {log})"
    if status != 0:
        return f"{command[0]} stopped with status {status} (log {log})"
    return None


def driver_state(modules, cells, top, port, bench_top):
    """Hierarchical path of the state of the flop that drives a port."""
    design = scan_chains.Design(modules, cells, top)
    kind, source, _ = design.back(design.find(port))
    if kind != "cell":
        raise SystemExit(f"no cell drives {port}")
    cell = cells.get(design.master(source[0]))
    if cell is None or cell.state is None:
        raise SystemExit(f"{port} is driven by {source[0]}, not a flop")
    return f"{bench_top}.dut.{netlist.plain(source[0])}.{cell.state['names'][0]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--design", help="design file whose RTL list is simulated")
    parser.add_argument("--netlist", nargs="*", default=[])
    parser.add_argument("--top", help="netlist module under test")
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--force-x", help="hierarchical path held at X, a fault run")
    parser.add_argument("--force-driver", help="output port whose driving flop is held at X, a fault run")
    parser.add_argument("--cycles", type=int, default=2400)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    start = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    log = os.path.join(arguments.out, "simulation.log")
    bench_top = os.path.splitext(os.path.basename(arguments.bench))[0]

    def finish(problem, detail=""):
        seconds = time.time() - start
        if problem:
            print(f"{arguments.name}: FAIL {problem}, {seconds:.0f} s, see {log}")
            sys.exit(1)
        print(f"{arguments.name}: PASS {detail}, {seconds:.0f} s")
        sys.exit(0)

    # ---------------------------------------------------------------- sources
    if bool(arguments.design) == bool(arguments.netlist):
        finish("give either a design file or netlists")
    if arguments.force_driver and not arguments.netlist:
        finish("a driving flop is found in netlists only")
    if arguments.design:
        if not os.path.isfile(arguments.design):
            finish(f"missing input {arguments.design}")
        entries = json.load(open(arguments.design))["files"]
        sources = [path for entry in entries for path in sorted(glob.glob(entry)) or [entry]]
    else:
        sources = list(arguments.netlist)
    missing = [path for path in sources + arguments.liberty + arguments.macros + [arguments.bench]
               if not os.path.isfile(path)]
    if missing:
        finish(f"missing input {missing[0]}")

    # A netlist that cannot be read fails with the reader's message.
    models = []
    force = arguments.force_x
    if arguments.netlist:
        try:
            cells = cell_models.read_liberty(arguments.liberty)
            modules = netlist.read(arguments.netlist)
            models = [os.path.join(arguments.out, "cells.v")]
            with open(models[0], "w") as handle:
                handle.write(cell_models.library(cells, modules))
            if arguments.force_driver:
                force = driver_state(modules, cells, arguments.top, arguments.force_driver, bench_top)
        except SystemExit as stop:
            finish(str(stop.code))
        except Exception as error:
            finish(f"netlist stopped: {type(error).__name__} {error}")

    # ---------------------------------------------------------------- fault
    roots = ["-s", bench_top]
    if force:
        fault = os.path.join(arguments.out, "fault.sv")
        with open(fault, "w") as handle:
            handle.write("`timescale 1ns/1ps\nmodule four_state_fault;\n"
                         f"  initial force {force} = 1'bx;\nendmodule\n")
        sources.append(fault)
        roots += ["-s", "four_state_fault"]
        print(f"{arguments.name}: fault run, {force} held at X")

    # ---------------------------------------------------------------- simulate
    binary = os.path.join(arguments.out, "four_state.vvp")
    compile_log = os.path.join(arguments.out, "compile.log")
    error = run(["iverilog", "-g2012", "-o", binary] + roots + [arguments.bench] + models + arguments.macros + sources,
                compile_log, arguments.timeout)
    if error:
        finish(error)

    # Netlists compile without warnings, so a port width mismatch or an
    # implicit net cannot pass unseen. The RTL's warnings are Icarus's own
    # limits (assertion tasks, constant selects).
    warnings = [line.strip() for line in open(compile_log) if "warning" in line.lower()]
    if arguments.netlist and warnings:
        finish(f"{len(warnings)} compile warnings, first: {warnings[0]}")
    error = run(["vvp", "-n", binary, f"+cycles={arguments.cycles}"], log, arguments.timeout)
    if error:
        finish(error)

    lines = [line.strip() for line in open(log) if line.startswith("FOUR STATE")]
    verdicts = [line for line in lines if line in ("FOUR STATE PASS", "FOUR STATE FAIL")]
    if len(verdicts) != 1:
        finish("the simulation printed no verdict")
    if re.search(r"(^|\n)(ERROR|Error|FATAL)", open(log).read()):
        finish("the simulation reported an error")
    if verdicts[0] != "FOUR STATE PASS":
        first = next((line for line in lines if " at " in line), verdicts[0])
        finish(first[len("FOUR STATE "):])
    checked = next((line for line in lines if line.startswith("FOUR STATE checked")), "")
    finish(None, checked[len("FOUR STATE "):])


if __name__ == "__main__":
    main()
