# ============================================================================
# eco.py : counter clear added to the routed top, placed and routed
# ============================================================================

import os
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(__file__))
sys.path.insert(0, "flow/pnr")
import settings
from edit import Editor, counter_clear, place_near_loads, summary

config = settings.read(os.environ["SETTINGS"])
reports = os.environ["REPORTS"]
tech = Tech()
design = Design(tech)
tcl = design.evalTclString


def step(text):
    print(f"eco: {text}", flush=True)


tcl("source flow/pnr/load.tcl")
tcl(f"load_stage {os.environ['PREVIOUS_ODB']} BOTH")
block = design.getBlock()
database = block.getDataBase()
tcl(f"set_routing_layers -signal {config['MIN_ROUTING_LAYER']}-{config['MAX_ROUTING_LAYER']} "
    f"-clock {config['MIN_CLOCK_LAYER']}-{config['MAX_ROUTING_LAYER']}")
tcl(f"write_def {reports}/eco_before.def")

# ---------------------------------------------------------------- edit
# Fill goes first, so that the new cells find free sites; the finish stage
# fills again. The router's incremental mode is opened before the edit, so
# that every net that the edit touches is marked for routing.
tcl("remove_fillers")
kept = [inst for inst in block.getInsts()]
started = time.time()
tcl("global_route -start_incremental -allow_congestion")

editor = Editor(database, block)
result = counter_clear(editor, config)
place_near_loads(editor)
step(f"{len(editor.added)} cells added, {result['registers']} registers and {result['gates']} clock gates "
     f"cleared, clear_request after {result['neighbour']} in its scan chain")
for master, count in sorted(summary(editor).items()):
    step(f"added {count:4d} {master}")

# ---------------------------------------------------------------- placement
# Every cell of the release stays where it is.
for inst in kept:
    if inst.getPlacementStatus() == "PLACED":
        inst.setPlacementStatus("LOCKED")
tcl("legalise")
for inst in kept:
    if inst.getPlacementStatus() == "LOCKED" and not inst.getMaster().isBlock():
        inst.setPlacementStatus("PLACED")
tcl("check_placement -verbose")
tcl("global_connect")
tcl("global_route -end_incremental -allow_congestion")
step(f"global route of the touched nets {time.time() - started:.0f} s")

with open(f"{reports}/eco_touched_nets.txt", "w") as handle:
    handle.write("\n".join(sorted(editor.touched)) + "\n")
with open(f"{reports}/eco_added_cells.txt", "w") as handle:
    for inst in editor.added:
        x, y = inst.getLocation()
        handle.write(f"{inst.getName()} {inst.getMaster().getName()} {x} {y}\n")

# ---------------------------------------------------------------- route
# In a new session the detailed router takes up every net that has guides,
# and the release's top would be routed afresh. The touched nets keep their
# new guides and lose their old wires; every other net loses its guides and
# keeps its wires, which the router then only avoids (route record, ECO 1,
# one-buffer trial).
def route_touched(names, drc_report):
    kept = 0
    for net in block.getNets():
        if net.getName() in names:
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
            continue
        if net.getGuides():
            net.clearGuides()
            kept += 1
    step(f"{len(names)} nets routed again, {kept} nets keep their wires without guides")
    started = time.time()
    tcl(f"detailed_route -output_drc {drc_report} -droute_end_iter {config['ECO_ROUTE_ITERATIONS']} -verbose 1")
    with open(drc_report) as handle:
        markers = sum(1 for line in handle if line.startswith("violation type"))
    step(f"detailed route {time.time() - started:.0f} s, {markers} router markers in {drc_report}")


# The nets of every cell within ECO_ROUTE_MARGIN of a new cell are routed
# again too, so that the router can move the release's wires out of the way
# of the new cells and pins. With ECO_ROUTE_METHOD = all, every signal net
# loses its wires and is routed again from its kept guides.
def neighbourhood(margin):
    boxes = []
    for inst in editor.added:
        box = inst.getBBox()
        boxes.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
    names = set()
    for inst in block.getInsts():
        box = inst.getBBox()
        if inst.getMaster().isBlock() or inst.getMaster().isFiller():
            continue
        if not any(box.xMin() < x2 and x1 < box.xMax() and box.yMin() < y2 and y1 < box.yMax()
                   for x1, y1, x2, y2 in boxes):
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and not net.isSpecial() and net.getSigType() in ("SIGNAL", "CLOCK"):
                names.add(net.getName())
    return names


method = config["ECO_ROUTE_METHOD"]
if method == "all":
    rerouted = {net.getName() for net in block.getNets() if not net.isSpecial() and net.getGuides()}
    for net in block.getNets():
        if net.getName() in rerouted and net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    step(f"every net routed again: {len(rerouted)} nets from their guides")
    started = time.time()
    tcl(f"detailed_route -output_drc {reports}/eco_route_drc.rpt -droute_end_iter {config['ROUTE_ITERATIONS']} -verbose 1")
    step(f"detailed route {time.time() - started:.0f} s")
else:
    margin = int(float(config["ECO_ROUTE_MARGIN"]) * block.getDbUnitsPerMicron())
    rerouted = editor.touched | neighbourhood(margin)
    step(f"{len(editor.touched)} touched nets and {len(rerouted) - len(editor.touched)} nets around the new cells")
    route_touched(rerouted, f"{reports}/eco_route_drc.rpt")
with open(f"{reports}/eco_rerouted_nets.txt", "w") as handle:
    handle.write("\n".join(sorted(rerouted)) + "\n")

# ---------------------------------------------------------------- hold
tcl("source flow/eco1/hold.tcl")
# After a route of every net the router still holds the design, so its
# next run takes up only the nets of the delay cells, as the release's
# route stage does (route_hold.tcl). Clearing the other nets' guides there
# left 30 of them open.
hold_nets = set(tcl("join $::eco_hold_nets").split())
if hold_nets and method == "all":
    started = time.time()
    tcl(f"detailed_route -output_drc {reports}/eco_hold_drc.rpt -droute_end_iter {config['ROUTE_ITERATIONS']} -verbose 1")
    step(f"detailed route of the delay cells {time.time() - started:.0f} s")
elif hold_nets:
    route_touched(hold_nets, f"{reports}/eco_hold_drc.rpt")
tcl(f"write_def {reports}/eco_after.def")

tcl(f"write_stage {os.environ['STAGE_ODB']}")
