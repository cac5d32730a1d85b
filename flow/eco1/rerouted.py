# ============================================================================
# rerouted.py : nets whose wires differ between two DEF files
# ============================================================================

import argparse
import re
import sys


def net_wires(path):
    """Map each signal net of a DEF to its routing text, pins left out."""
    nets = {}
    section = False
    name = None
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                text = []
                routed = False
            elif name is None:
                raise SystemExit(f"rerouted: {path}: unparsed line in NETS: {stripped}")
            if "+ ROUTED" in stripped or "+ FIXED" in stripped:
                routed = True
            if routed:
                text.append(re.sub(r"^\+ (ROUTED|FIXED)", "", stripped))
            if stripped.endswith(";"):
                nets[name] = " ".join(text)
                name = None
    if not section:
        raise SystemExit(f"rerouted: {path} has no NETS section")
    return nets


parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--list", type=int, default=10, help="changed nets to print")
arguments = parser.parse_args()

before = net_wires(arguments.before)
after = net_wires(arguments.after)
# The router writes a clock net's non-default segments back without their
# TAPER marks, so those marks alone do not count as a new route.
def geometry(text):
    return sorted(re.sub(r" TAPER\b", "", text).split(" NEW "))


changed = sorted(name for name in before if name in after and geometry(before[name]) != geometry(after[name]))
marks = sorted(name for name in before if name in after and before[name] != after[name] and name not in changed)
added = sorted(set(after) - set(before))
removed = sorted(set(before) - set(after))
print(f"rerouted: {len(before)} nets before, {len(after)} after, {len(added)} added, {len(removed)} removed, "
      f"{len(changed)} kept nets with other wires, {len(marks)} with only TAPER marks changed")
for name in changed[:arguments.list]:
    print(f"rerouted: changed {name}")
for name in added[:arguments.list]:
    print(f"rerouted: added {name}")
if not before:
    sys.exit("rerouted: no nets read")
