# ============================================================================
# check_log.py : fail a stage on errors and unmatched constraints
# ============================================================================

import re
import sys

path = sys.argv[1]
faults = []
in_constraints = False
for number, line in enumerate(open(path, errors="replace"), 1):
    if line.startswith("CONSTRAINTS BEGIN"):
        in_constraints = True
    elif line.startswith("CONSTRAINTS END"):
        in_constraints = False
    if re.search(r"\[ERROR [A-Z]+-\d+\]|^Error:|Traceback \(most recent call last\)", line):
        faults.append((number, line))
    elif in_constraints and re.search(r"\[WARNING [A-Z]+-\d+\]|^Warning:", line):
        faults.append((number, line))
    elif re.search(r"\[WARNING STA-\d+\].*(not found|no .* match|matches no)", line):
        faults.append((number, line))

if in_constraints:
    faults.append((0, "the constraints were not read to the end\n"))
for number, line in faults:
    print(f"{path}:{number}: {line}", end="")
if faults:
    sys.exit(f"check_log: {len(faults)} fault(s) in {path}")
