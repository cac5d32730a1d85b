#!/usr/bin/env python3
# ============================================================================
# ir_verdict.py : pass or fail one IR drop log
# ============================================================================

import re
import sys

path, limit = sys.argv[1], float(sys.argv[2])
text = open(path, errors="replace").read()
supply = 0.7
drops = re.findall(r"Net\s*:\s*(VDD|VSS).*?Worstcase IR drop:\s*([\d.eE+-]+)\s*V", text, re.S)
errors = re.findall(r"^(Error.*|\[ERROR.*)$", text, re.M)
if errors or sorted(net for net, _ in drops) != ["VDD", "VSS"]:
    for line in errors:
        print(f"ir: {path}: {line}")
    print(f"FAIL ir drop: {path} is incomplete")
    sys.exit(1)
worst = max(float(value) for _, value in drops)
percent = 100 * worst / supply
verdict = "PASS" if percent <= limit else "FAIL"
figures = ", ".join(f"{net} {1000 * float(value):.2f} mV" for net, value in drops)
print(f"{verdict} ir drop {path}: {figures}, worst {percent:.2f}% of {supply} V (limit {limit}%)")
sys.exit(0 if verdict == "PASS" else 1)
