#!/usr/bin/env python3
# ============================================================================
# flat_verdict.py : pass or fail one flat timing log
# ============================================================================

import re
import sys

path = sys.argv[1]
text = open(path, errors="replace").read()
figures = re.findall(r"^flat: (\S+) (\S+) setup (-?[\d.]+) ps hold (-?[\d.]+) ps$", text, re.M)
internal = re.findall(r"^flat: (u_lane\d) internal hold (-?[\d.]+) ps$", text, re.M)
faults = re.findall(r"^(Error.*|.*\[ERROR.*|flat: .* does not exist|flat: .*no path found)$", text, re.M)
unannotated = re.search(r"Found (\d+) unannotated drivers", text)

if faults or len(figures) != 1 or len(internal) != 4 or unannotated is None:
    for line in faults:
        print(f"flat: {path}: {line}")
    print(f"FAIL flat timing: {path} is incomplete")
    sys.exit(1)

mode, corner, setup, hold = figures[0]
lanes = ", ".join(f"{lane} {slack}" for lane, slack in internal)
verdict = "PASS" if float(setup) >= 0 and float(hold) >= 0 and unannotated.group(1) == "0" else "FAIL"
print(f"{verdict} flat timing {mode} {corner}: setup {setup} ps, hold {hold} ps, "
      f"lane internal hold {lanes}, {unannotated.group(1)} unannotated drivers")
sys.exit(0 if verdict == "PASS" else 1)
