# ============================================================================
# result_proof.py : lane res_valid reset mutant against the top in SymbiYosys
# ============================================================================

import argparse
import json
import os
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
RESULT = "rtl/lane/jpb_lane_result.sv"
STAGE = "rtl/top/jpb_result_stage.sv"

# Sign-off's lane mutant 105 holds the reset of res_valid off.
MUTANT_FROM = """    if (reset)
      res_valid <= 1'b0;
    else
      res_valid <= |grant;
"""
MUTANT_TO = """    res_valid <= |grant;
"""

# The fault also drops the reset of the top's result stage, in the design
# and in the twin stage alike.
FAULT_FROM = """    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
"""
FAULT_TO = """    out_valid <= in_valid;
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--design", default="designs/jpb.json")
    parser.add_argument("--fault", action="store_true", help="bounded search with the top's result stage reset dropped, which must fail")
    parser.add_argument("--depth", type=int, help="solver steps, two per core_clk cycle")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    start = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    log = os.path.join(arguments.out, "sby.log")

    def finish(problem, detail=""):
        seconds = time.time() - start
        if problem:
            print(f"{arguments.name}: FAIL {problem}, {seconds:.0f} s, see {log}")
            sys.exit(1)
        print(f"{arguments.name}: PASS {detail}, {seconds:.0f} s")
        sys.exit(0)

    def edited(path, pairs, rename=None):
        text = open(os.path.abspath(path)).read()
        for before, after in pairs:
            if text.count(before) != 1:
                finish(f"the edit's text is not found once in {path}")
            text = text.replace(before, after)
        name = os.path.basename(path)
        if rename:
            old, new = rename
            if text.count(f"module {old}") != 1:
                finish(f"module {old} is not found once in {path}")
            text = text.replace(f"module {old}", f"module {new}")
            name = f"{new}.sv"
        copy = os.path.join(arguments.out, name)
        with open(copy, "w") as handle:
            handle.write(text)
        return copy

    # ---------------------------------------------------------------- sources
    if not os.path.isfile(arguments.design):
        finish(f"missing input {arguments.design}")
    sources = [os.path.abspath(path) for path in json.load(open(arguments.design))["files"]]
    checker = [os.path.join(HERE, name) for name in ("free_rams.sv", "result_twin.sv", "result_reset.sv", "result_clock.v")]
    missing = [path for path in sources + checker if not os.path.isfile(path)]
    if missing:
        finish(f"missing input {missing[0]}")
    mutant = edited(RESULT, [(MUTANT_FROM, MUTANT_TO)], ("jpb_lane_result", "jpb_lane_result_mutant"))
    if arguments.fault:
        faulted = edited(STAGE, [(FAULT_FROM, FAULT_TO)])
        sources = [faulted if path == os.path.abspath(STAGE) else path for path in sources]
    sources.append(mutant)

    # ---------------------------------------------------------------- job
    # Only the checker's own properties are kept.  The RTL's assertions judge
    # traffic that the free macro reads cannot honour.
    names = [os.path.basename(path) for path in sources + checker]
    job = os.path.join(arguments.out, "result_reset.sby")
    depth = arguments.depth or (24 if arguments.fault else 16)
    with open(job, "w") as handle:
        handle.write("[tasks]\nprove\ncover\nfault\n\n")
        handle.write("[options]\n")
        handle.write(f"prove: mode prove\nprove: depth {depth}\n")
        handle.write("cover: mode cover\ncover: depth 12\n")
        handle.write(f"fault: mode bmc\nfault: depth {depth}\n")
        handle.write(f"multiclock on\ntimeout {arguments.timeout}\n\n")
        handle.write("[engines]\nsmtbmc yices\n\n")
        handle.write("[script]\n")
        handle.write(f"read_slang --top result_reset {' '.join(names[:-1])}\n")
        handle.write("read_verilog -sv result_clock.v\n")
        handle.write("hierarchy -top result_clock\nproc\nflatten\n")
        handle.write("chformal -remove t:$check a:src=result_twin.sv:* a:src=result_reset.sv:* %u %d\n")
        handle.write("setundef -undriven -anyseq\nprep -top result_clock\n\n")
        handle.write("[files]\n")
        for name, path in zip(names, sources + checker):
            handle.write(f"{name} {path}\n")

    # ---------------------------------------------------------------- run
    def run(task):
        with open(log, "a") as handle:
            try:
                status = subprocess.run(["sby", "-f", "-d", os.path.join(arguments.out, task), job, task], stdout=handle,
                                        stderr=subprocess.STDOUT, timeout=arguments.timeout + 120).returncode
            except subprocess.TimeoutExpired:
                finish(f"sby {task} timed out after {arguments.timeout + 120} s")
            except FileNotFoundError:
                finish("sby is not installed")
        lines = [line.strip() for line in open(log) if f"[{os.path.join(arguments.out, task)}]" in line]
        done = [line for line in lines if " DONE (" in line]
        verdict = done[-1].split("DONE (")[1].split(",")[0] if done else "no verdict"
        return status, verdict, lines

    open(log, "w").close()
    if arguments.fault:
        status, verdict, lines = run("fault")
        if status != 2 or verdict != "FAIL":
            finish(f"the faulted top gave {verdict} (status {status}), expected FAIL")
        first = [line for line in lines if "failed assertion" in line]
        finish(None, f"faulted top fails: {first[0].split('summary: ')[-1].strip() if first else 'assertion failed'}")

    status, verdict, lines = run("prove")
    if status != 0 or verdict != "PASS":
        finish(f"sby prove gave {verdict} (status {status}), expected PASS")

    # Each lane's mutant must differ inside the checked cycles, or the proof
    # says nothing about it.
    status, verdict, lines = run("cover")
    reached = [line for line in lines if "summary:   reached cover statement" in line]
    if status != 0 or verdict != "PASS":
        finish(f"sby cover gave {verdict} (status {status}), expected PASS")
    if len(reached) != 4:
        finish(f"{len(reached)} of 4 lanes' mutant differences reached")
    steps = sorted(int(line.split()[-1]) for line in reached)
    finish(None, f"proved by k-induction at depth {depth}, each lane's mutant difference reached by step {steps[-1]}")


if __name__ == "__main__":
    main()
