#!/usr/bin/env python3
# ============================================================================
# flat_verdict.py : pass or fail one flat timing log
# ============================================================================

import re
import sys

# Drivers without a wire, which extraction cannot annotate
NO_WIRE = ("no-net", "no-load")

path = sys.argv[1]
text = open(path, errors="replace").read()
figures = re.findall(r"^flat: (\S+) (\S+) setup (-?[\d.]+) ps hold (-?[\d.]+) ps$", text, re.M)
internal = re.findall(r"^flat: (u_lane\d) internal hold (-?[\d.]+) ps$", text, re.M)
faults = re.findall(r"^(Error.*|.*\[ERROR.*|flat: .* does not exist|flat: .*no path found"
                    r"|Warning \d+: \S+\.spef(?:\.gz)? line \d+, .*)$", text, re.M)
unannotated = re.search(r"^Found (\d+) unannotated drivers\.$", text, re.M)
partial = re.search(r"^Found (\d+) partially unannotated drivers\.$", text, re.M)
classes = {name: int(count) for name, count in
           re.findall(r"^flat: unannotated class (\S+) (\d+)$", text, re.M)}

# A SPEF reader warning means a node or its wire was dropped.
if (faults or len(figures) != 1 or len(internal) != 4 or unannotated is None
        or partial is None or not set(NO_WIRE) <= set(classes)):
    for line in faults[:20]:
        print(f"flat: {path}: {line}")
    if len(faults) > 20:
        print(f"flat: {path}: {len(faults) - 20} more faults")
    print(f"FAIL flat timing: {path} is incomplete")
    sys.exit(1)

mode, corner, setup, hold = figures[0]
drivers = int(unannotated.group(1))
partly = int(partial.group(1))
wired = sum(count for name, count in classes.items() if name not in NO_WIRE)
misses = []
if float(setup) < 0:
    misses.append(f"setup {setup} ps")
if float(hold) < 0:
    misses.append(f"hold {hold} ps")
if sum(classes.values()) != drivers:
    misses.append(f"{sum(classes.values())} of {drivers} unannotated drivers classified")
if wired:
    misses.append(f"{wired} unannotated drivers with a load or of no known class")
if partly:
    misses.append(f"{partly} partially unannotated drivers")

lanes = ", ".join(f"{lane} {slack}" for lane, slack in internal)
no_wire = ", ".join(f"{name} {classes[name]}" for name in NO_WIRE)
verdict = "FAIL" if misses else "PASS"
print(f"{verdict} flat timing {mode} {corner}: setup {setup} ps, hold {hold} ps, "
      f"lane internal hold {lanes}, {drivers} unannotated drivers ({no_wire}), "
      f"{partly} partially unannotated")
for miss in misses:
    print(f"flat: {mode} {corner}: {miss}")
sys.exit(1 if misses else 0)
