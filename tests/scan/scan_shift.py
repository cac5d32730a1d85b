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
import scan_description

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


def probes(description, design, bench_top):
    """A module that finds the place of each chain's described first and
    last flop: the number of shift cycles after which the marker reaches
    the flop's output."""
    names = []
    problems = []
    for record in description["chains"]:
        for end in ("first", "last"):
            master = scan_description.find_flop(design, record[end])
            if master is None or not scan_chains.SCAN_FLOP.match(master):
                problems.append(f"chain {record['chain']} {end} flop {record[end]} is not a scan flop of the netlist")
                continue
            outputs = [pin for pin, direction in design.cells[master].pins.items() if direction == "output"]
            names.append((record["chain"], end, record[end], outputs[0]))
    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_probes;",
        "",
        f"  localparam int PROBES = {max(len(names), 1)};",
        "",
        "  wire  [PROBES-1:0] probe;",
        "  logic [PROBES-1:0] level;",
        "  int position [PROBES];",
        "  int unsigned limit;",
        "  int unsigned cycle;",
        "",
    ]
    lines += [f"  assign probe[{index}] = {bench_top}.dut.{scan_description.verilog_path(name)}.{pin};"
              for index, (_, _, name, pin) in enumerate(names)]
    lines += [
        "",
        "  // Sampled with the checker's outputs: 1 ns after each falling edge.",
        "  initial begin",
        "    if (!$value$plusargs(\"limit=%d\", limit))",
        "      limit = 1024;",
        "    for (int index = 0; index < PROBES; index++)",
        "      position[index] = -1;",
        "    cycle = 0;",
        "    #2;",
        "    forever begin",
        f"      @(negedge {bench_top}.clk);",
        "      #1;",
        "      cycle++;",
        "      if (cycle == limit)",
        "        level = probe;",
        "      else if (cycle > limit && cycle <= 2 * limit)",
        "        for (int index = 0; index < PROBES; index++)",
        "          if (position[index] < 0 && probe[index] !== level[index])",
        "            position[index] = cycle - limit;",
        "      if (cycle == 2 * limit)",
        "        for (int index = 0; index < PROBES; index++)",
        "          $display(\"SCAN probe %0d position %0d level %b\", index, position[index], level[index]);",
        "    end",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines), names, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--description", required=True, help="scan chain description of the top module")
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
    missing = [path for path in arguments.netlist + arguments.liberty + arguments.macros + [arguments.bench,
                                                                                           arguments.description]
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
        description = scan_description.load(arguments.description)
        problems += scan_description.compare(description, design, chains)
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
    # The bench is built for the described chains and flushed for the
    # longest of them.
    described = {record["chain"]: record for record in description["chains"]}
    limit = max([record["length"] for record in described.values()] + [1]) + 64
    bench_top = os.path.splitext(os.path.basename(arguments.bench))[0]
    probe_file = os.path.join(arguments.out, "probes.sv")
    text, probed, unprobed = probes(description, design, bench_top)
    problems += unprobed
    with open(probe_file, "w") as handle:
        handle.write(text)
    binary = os.path.join(arguments.out, "scan.vvp")
    sources = [os.path.join(HERE, "scan_checker.sv"), arguments.bench, probe_file, models] + arguments.macros \
        + arguments.netlist
    compile_log = os.path.join(arguments.out, "compile.log")
    error = run(["iverilog", "-g2012", "-o", binary, "-s", bench_top, "-s", "scan_probes",
                 f"-P{bench_top}.CHAINS={len(described)}"] + sources, compile_log, arguments.timeout)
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
    positions = {}
    verdict = None
    for line in open(log):
        match = re.match(r"SCAN chain (\d+) length (\d+) inverted (\d)", line)
        probe = re.match(r"SCAN probe (\d+) position (-?\d+) level (\S+)", line)
        if match:
            measured[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        elif probe:
            positions[int(probe.group(1))] = (int(probe.group(2)), probe.group(3))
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

    # Lengths, inversions and end flops of the description as shifted
    for index, record in sorted(described.items()):
        if index not in measured:
            continue
        length, inverted = measured[index]
        if (length, bool(inverted)) != (record["length"], record["inverted"]):
            problems.append(f"chain {index} shifts through {length} flops (inverted {inverted}), "
                            f"the description gives {record['length']} (inverted {int(record['inverted'])})")
    for probe, (index, end, name, _) in enumerate(probed):
        expected = 1 if end == "first" else described[index]["length"]
        position, level = positions.get(probe, (None, None))
        if position is None:
            problems.append(f"the simulation printed no place for chain {index} {end} flop {name}")
        elif level not in ("0", "1"):
            problems.append(f"chain {index} {end} flop {name} is {level} after the flush")
        elif position != expected:
            place = f"flop {position} of its chain" if position > 0 else "never reached by the marker"
            problems.append(f"chain {index} {end} flop {name} is {place} in the simulation, "
                            f"the description puts it at flop {expected}")

    lengths = [length for length, _ in measured.values()]
    span = f"{min(lengths)} to {max(lengths)}" if lengths else "no"
    with open(report, "a") as handle:
        for index, (length, inverted) in sorted(measured.items()):
            handle.write(f"simulated chain {index}: length {length}, inverted {inverted}\n")
        for probe, (index, end, name, _) in enumerate(probed):
            position, level = positions.get(probe, ("-", "-"))
            handle.write(f"simulated chain {index} {end} flop: place {position}, flushed level {level}, {name}\n")
    finish(problems, f"{len(chains)} chains, {span} flops a chain, {scan_flops} scan flops, "
                     f"{len(measured)} shifted intact, as described in {arguments.description}")


if __name__ == "__main__":
    main()
