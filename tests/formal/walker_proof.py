# ============================================================================
# walker_proof.py : walker read-stage proof of the lane in SymbiYosys
# ============================================================================

import argparse
import json
import os
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
LANE = "rtl/lane/jpb_lane.sv"

# The fault lets a free walker take ready work while it is reserved for a
# steal, which breaks the first invariant.
FAULT_FROM = "if (free[walker] & ~reserved[walker])"
FAULT_TO = "if (free[walker])"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--design", default="designs/jpb_lane.json")
    parser.add_argument("--fault", action="store_true", help="bounded search on the faulted lane, which must fail")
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

    # ---------------------------------------------------------------- sources
    if not os.path.isfile(arguments.design):
        finish(f"missing input {arguments.design}")
    sources = [os.path.abspath(path) for path in json.load(open(arguments.design))["files"]]
    checker = [os.path.join(HERE, name) for name in ("free_rams.sv", "walker_reads.sv", "walker_clock.v")]
    missing = [path for path in sources + checker if not os.path.isfile(path)]
    if missing:
        finish(f"missing input {missing[0]}")
    if arguments.fault:
        text = open(os.path.abspath(LANE)).read()
        if text.count(FAULT_FROM) != 1:
            finish(f"the fault's text is not found once in {LANE}")
        faulted = os.path.join(arguments.out, "jpb_lane.sv")
        with open(faulted, "w") as handle:
            handle.write(text.replace(FAULT_FROM, FAULT_TO))
        sources = [faulted if path == os.path.abspath(LANE) else path for path in sources]

    # ---------------------------------------------------------------- job
    # The lane's own assertions judge the top's answers, which are free
    # inputs here, so they are removed.
    mode = "bmc" if arguments.fault else "prove"
    depth = arguments.depth or (40 if arguments.fault else 10)
    names = [os.path.basename(path) for path in sources + checker]
    job = os.path.join(arguments.out, "walker_reads.sby")
    with open(job, "w") as handle:
        handle.write(f"[options]\nmode {mode}\ndepth {depth}\nmulticlock on\ntimeout {arguments.timeout}\n\n")
        handle.write("[engines]\nsmtbmc yices\n\n")
        handle.write("[script]\n")
        handle.write(f"read_slang --top walker_reads {' '.join(names[:-1])}\n")
        handle.write("read_verilog -sv walker_clock.v\n")
        handle.write("hierarchy -top walker_clock\nproc\nflatten\n")
        handle.write("chformal -remove t:$check a:src=*jpb_lane.sv* %i\n")
        handle.write("setundef -undriven -anyseq\nprep -top walker_clock\n\n")
        handle.write("[files]\n")
        for name, path in zip(names, sources + checker):
            handle.write(f"{name} {path}\n")

    # ---------------------------------------------------------------- run
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["sby", "-f", "-d", os.path.join(arguments.out, "work"), job], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=arguments.timeout + 120).returncode
        except subprocess.TimeoutExpired:
            finish(f"sby timed out after {arguments.timeout + 120} s")
    done = [line.strip() for line in open(log) if " DONE (" in line]
    verdict = done[-1].split("DONE (")[1].split(",")[0] if done else "no verdict"
    if arguments.fault:
        if status != 2 or verdict != "FAIL":
            finish(f"the faulted lane gave {verdict} (status {status}), expected FAIL")
        first = [line.strip() for line in open(log) if "failed assertion" in line]
        finish(None, f"faulted lane fails: {first[0].split('summary: ')[-1].strip() if first else 'assertion failed'}")
    if status != 0 or verdict != "PASS":
        finish(f"sby gave {verdict} (status {status}), expected PASS")
    finish(None, f"proved by k-induction at depth {depth}")


if __name__ == "__main__":
    main()
