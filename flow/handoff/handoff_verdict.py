#!/usr/bin/env python3
# ============================================================================
# handoff_verdict.py : hand-off SDC timing against sign-off's figures
# ============================================================================

import argparse
import os
import re
import sys

TOLERANCE_PS = 1.0

# The netlist holds fill, decap and tap cells, which have no timing view.
PHYSICAL = re.compile(r"^Warning 198: .* module (FILLER|DECAP|TAPCELL)\S* not found\. Creating black box")
FIGURES = re.compile(r"^handoff-timing: (\S+) (\S+) (\S+) setup (-?[\d.]+) ps hold (-?[\d.]+) ps$", re.M)
EXIT = re.compile(r"^handoff-timing: exit (\d+)$", re.M)
FAULT = re.compile(r"^(Warning|Error)\b")


def signoff_worst(path):
    worst = {}
    with open(path) as tsv:
        for line in tsv:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst" and len(fields) == 3:
                worst[fields[1]] = float(fields[2]) * 1000.0
    if set(worst) != {"max", "min"}:
        raise ValueError(f"{path}: no worst setup and hold")
    return worst["max"], worst["min"]


def judge(log, signoff_dir):
    level, mode, corner = os.path.basename(log)[:-len(".log")].split(".")
    faults = []
    if not os.path.exists(log):
        return [level, mode, corner, None, None, None, None], [f"{log} does not exist"]
    text = open(log, errors="replace").read()

    status = EXIT.findall(text)
    if status != ["0"]:
        faults.append(f"session ended with exit {status[-1] if status else 'unknown'}")

    inside = False
    constraints_read = False
    for line in text.splitlines():
        if line.startswith("CONSTRAINTS BEGIN"):
            inside = True
            continue
        if line.startswith("CONSTRAINTS END"):
            inside = False
            constraints_read = True
            continue
        if FAULT.match(line) and (inside or not PHYSICAL.match(line)):
            faults.append(("SDC: " if inside else "") + line.strip())
    if not constraints_read:
        faults.append("the constraints were not read to the end")

    figures = FIGURES.findall(text)
    setup = hold = None
    if len(figures) != 1 or figures[0][:3] != (level, mode, corner):
        faults.append("no figures for this level, mode and corner")
    else:
        setup, hold = float(figures[0][3]), float(figures[0][4])

    tsv = os.path.join(signoff_dir, level, "timing", mode, corner, "sta.tsv")
    signoff_setup = signoff_hold = None
    try:
        signoff_setup, signoff_hold = signoff_worst(tsv)
    except (OSError, ValueError) as error:
        faults.append(f"sign-off figures: {error}")

    if setup is not None and signoff_setup is not None:
        for name, ours, theirs in (("setup", setup, signoff_setup), ("hold", hold, signoff_hold)):
            if abs(ours - theirs) > TOLERANCE_PS:
                faults.append(f"{name} {ours:.3f} ps against sign-off's {theirs:.3f} ps, "
                              f"off by {abs(ours - theirs):.3f} ps")
    return [level, mode, corner, signoff_setup, setup, signoff_hold, hold], faults


def cell(value):
    return "-" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off output folder of both levels")
    parser.add_argument("logs", nargs="+", help="timing logs named level.mode.corner.log")
    args = parser.parse_args()

    failed = 0
    print(f"{'level':9} {'mode':6} {'corner':6} {'setup sign-off':>15} {'setup hand-off':>15} "
          f"{'hold sign-off':>14} {'hold hand-off':>14}  verdict")
    for log in args.logs:
        row, faults = judge(log, args.signoff)
        level, mode, corner = row[:3]
        verdict = "FAIL" if faults else "PASS"
        print(f"{level:9} {mode:6} {corner:6} {cell(row[3]):>15} {cell(row[4]):>15} "
              f"{cell(row[5]):>14} {cell(row[6]):>14}  {verdict}")
        for fault in faults[:20]:
            print(f"  {level} {mode} {corner}: {fault}")
        failed += bool(faults)
    print(f"{'FAIL' if failed else 'PASS'} hand-off SDC: {len(args.logs) - failed} of {len(args.logs)} "
          f"within {TOLERANCE_PS:.0f} ps of sign-off, without warnings")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
