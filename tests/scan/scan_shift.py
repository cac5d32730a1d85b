# ============================================================================
# scan_shift.py : scan shift simulation and chain trace of a netlist
# ============================================================================

import argparse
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

HERE = os.path.dirname(os.path.abspath(__file__))


def ranges(text):
    """'core_clk:0-30 cfg_clk:31' as {index: name}."""
    result = {}
    for entry in text.split():
        name, span = entry.rsplit(":", 1)
        first, _, last = span.partition("-")
        for index in range(int(first), int(last or first) + 1):
            result[index] = name
    return result


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return f"{command[0]} timed out after {timeout} s (log {log})"
    if status != 0:
        return f"{command[0]} stopped with status {status} (log {log})"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--domains", default="")
    parser.add_argument("--children", default="")
    parser.add_argument("--async-ports", default="")
    parser.add_argument("--max-length", type=int, required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--trace-only", action="store_true", help="trace the chains without simulating")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    start = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    report = os.path.join(arguments.out, "report.txt")

    def finish(problems, detail):
        seconds = time.time() - start
        with open(report, "a") as handle:
            handle.write("\n".join(problems + [detail, ""]))
        if problems:
            more = f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""
            print(f"{arguments.name}: FAIL {problems[0]}{more}, {seconds:.0f} s, see {report}")
            sys.exit(1)
        print(f"{arguments.name}: PASS {detail}, {seconds:.0f} s")
        sys.exit(0)

    open(report, "w").close()
    missing = [path for path in arguments.netlist + arguments.liberty + arguments.macros + [arguments.bench]
               if not os.path.isfile(path)]
    if missing:
        finish([f"missing input {missing[0]}"], "nothing run")

    # ---------------------------------------------------------------- trace
    # A netlist that cannot be read or traced fails with the reader's message.
    try:
        cells = cell_models.read_liberty(arguments.liberty)
        modules = netlist.read(arguments.netlist)
        if arguments.top not in modules:
            raise SystemExit(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
        design = scan_chains.Design(modules, cells, arguments.top)
        chains = design.trace()
        problems, rows, scan_flops, plain = scan_chains.check(
            design, chains, ranges(arguments.domains), ranges(arguments.children), arguments.max_length,
            set(arguments.async_ports.split()))
    except SystemExit as stop:
        finish([str(stop.code)], "nothing run")
    except Exception as error:
        finish([f"trace stopped: {type(error).__name__} {error}"], "nothing run")

    with open(report, "a") as handle:
        handle.write(f"{'chain':>5}  {'flops':>5}  {'inverters':>9}  {'parity':>6}  {'clock':<10}  first / last flop\n")
        for index, count, inverters, parity, clock, first, last in rows:
            handle.write(f"{index:>5}  {count:>5}  {inverters:>9}  {parity:>6}  {clock:<10}  {first} / {last}\n")
        handle.write(f"scan flops {scan_flops}, plain flops {len(plain)}: {' '.join(plain) or '-'}\n")

    if arguments.trace_only:
        finish(problems, f"{len(chains)} chains, {scan_flops} scan flops traced, simulation not run")

    # ---------------------------------------------------------------- simulate
    models = os.path.join(arguments.out, "cells.v")
    with open(models, "w") as handle:
        handle.write(cell_models.library(cells, modules))
    limit = max([count for _, count, *_ in rows] + [1]) + 64
    binary = os.path.join(arguments.out, "scan.vvp")
    sources = [os.path.join(HERE, "scan_checker.sv"), arguments.bench, models] + arguments.macros + arguments.netlist
    bench_top = os.path.splitext(os.path.basename(arguments.bench))[0]
    compile_log = os.path.join(arguments.out, "compile.log")
    error = run(["iverilog", "-g2012", "-o", binary, "-s", bench_top] + sources, compile_log, arguments.timeout)
    if error:
        finish(problems + [error], "simulation not run")

    # Netlists, models and bench compile without warnings, so a port width
    # mismatch or an implicit net cannot pass unseen.
    warnings = [line for line in open(compile_log) if "warning" in line.lower()]
    if warnings:
        problems.append(f"{len(warnings)} compile warnings, first: {warnings[0].strip()}")

    log = os.path.join(arguments.out, "simulation.log")
    error = run(["vvp", "-n", binary, f"+limit={limit}"], log, arguments.timeout)
    if error:
        finish(problems + [error], "simulation did not finish")

    # ---------------------------------------------------------------- compare
    measured = {}
    verdict = None
    for line in open(log):
        match = re.match(r"SCAN chain (\d+) length (\d+) inverted (\d)", line)
        if match:
            measured[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        elif re.match(r"SCAN chain (\d+) FAIL", line):
            problems.append(line.strip()[len("SCAN "):])
        elif line.startswith("SCAN SHIFT"):
            verdict = line.strip()
    if verdict is None:
        problems.append(f"the simulation printed no verdict (log {log})")
    elif verdict != "SCAN SHIFT PASS" and not problems:
        problems.append(verdict)
    for index, count, _, parity, *_ in rows:
        if index not in measured:
            continue
        length, inverted = measured[index]
        if (length, inverted) != (count, parity):
            problems.append(f"chain {index} shifts through {length} flops (inverted {inverted}), "
                            f"the netlist traces {count} (parity {parity})")
    for index in sorted(set(measured) - set(chains)):
        problems.append(f"chain {index} measured but not traced")

    lengths = [length for length, _ in measured.values()]
    span = f"{min(lengths)} to {max(lengths)}" if lengths else "no"
    with open(report, "a") as handle:
        for index, (length, inverted) in sorted(measured.items()):
            handle.write(f"simulated chain {index}: length {length}, inverted {inverted}\n")
    finish(problems, f"{len(chains)} chains, {span} flops a chain, {scan_flops} scan flops, "
                     f"{len(measured)} shifted intact")


if __name__ == "__main__":
    main()
