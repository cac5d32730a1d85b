# ============================================================================
# eco_apply.py : threshold swaps applied to the routed database
# ============================================================================

import os
import sys

import odb

from stage import open_database, save_database

database, block = open_database()
reports = os.environ["REPORTS"]


def wired_nets():
    return sum(1 for net in block.getNets() if net.getWire() is not None)


def pin_shapes(master):
    shapes = [master.getWidth(), master.getHeight()]
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                shapes.append((mterm.getName(), box.getTechLayer().getName(),
                               box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(shapes, key=str)


# The database is read on its own, outside the tool's session, so a swap
# calls no router back and leaves every wire in place.
wired = wired_nets()
count = 0
with open(os.path.join(reports, "eco_swaps.txt")) as handle:
    for line in handle:
        name, master_name = line.split()
        inst = block.findInst(name)
        master = database.findMaster(master_name)
        if inst is None or master is None:
            sys.exit(f"eco: {name} or {master_name} not found")
        if pin_shapes(inst.getMaster()) != pin_shapes(master):
            sys.exit(f"eco: {name} would change pins from {inst.getMaster().getName()} to {master_name}")
        inst.swapMaster(master)
        count += 1

if wired_nets() != wired:
    sys.exit(f"eco: {wired - wired_nets()} nets lost their wires")
print(f"eco: {count} swaps applied, {wired} routed nets kept")
save_database(database)
