# ============================================================================
# stamp.py : rewrite a stage stamp only when its inputs change
# ============================================================================

import hashlib
import os
import sys

target, *inputs = sys.argv[1:]
lines = []
for item in inputs:
    if item.startswith("value:"):
        lines.append(f"{hashlib.sha256(item.encode()).hexdigest()}  {item}")
        continue
    if not os.path.isfile(item):
        sys.exit(f"stamp: input {item} does not exist")
    with open(item, "rb") as handle:
        lines.append(f"{hashlib.sha256(handle.read()).hexdigest()}  {item}")
text = "\n".join(lines) + "\n"

old = open(target).read() if os.path.exists(target) else None
if text != old:
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target + ".partial", "w") as handle:
        handle.write(text)
    os.replace(target + ".partial", target)
    print(f"stamp: {target} changed")
