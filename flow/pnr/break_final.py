# ============================================================================
# break_final.py : copy of a routed database with one fault for the floorplan check
# ============================================================================

# Run as: openroad -python -exit flow/pnr/break_final.py FAULT IN.odb OUT.odb [PORT]
#   keepout  an M2 wire inside the top's keep-out, on the first routed net
#   deep     the SE pin of one scan flop fed from PORT (default scan_en)
#            through 40 buffers, longer than any chain that the flow builds

import sys

import odb

fault, source, target = sys.argv[1:4]
port_name = sys.argv[4] if len(sys.argv) > 4 else "scan_en"
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
die = block.getDieArea()

if fault == "keepout":
    layer = database.getTech().findLayer("M2")
    net = next(net for net in block.getNets() if net.getWire() is not None and net.getSigType() == "SIGNAL")
    wire = odb.dbWire_create(net) if net.getWire() is None else net.getWire()
    encoder = odb.dbWireEncoder()
    encoder.append(wire)
    x = die.xMax() - (die.xMax() - die.xMin()) // 10
    y = die.yMax() - (die.yMax() - die.yMin()) // 10
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(x, y)
    encoder.addPoint(x + 2000, y)
    encoder.end()
    print(f"break_final: an M2 segment of {net.getName()} at ({x} {y}), inside the keep-out")
elif fault == "deep":
    flop = sorted((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")),
                  key=lambda inst: inst.getName())[0]
    buffer = database.findMaster("BUFx2_ASAP7_75t_R")
    port = block.findBTerm(port_name)
    if port is None or port.getNet() is None:
        sys.exit(f"break_final: no net on port {port_name}")
    previous = port.getNet()
    for index in range(40):
        cell = odb.dbInst_create(block, buffer, f"deep_se_buf_{index}")
        net = odb.dbNet_create(block, f"deep_se_{index}")
        cell.findITerm("A").connect(previous)
        cell.findITerm("Y").connect(net)
        previous = net
    term = flop.findITerm("SE")
    term.disconnect()
    term.connect(previous)
    print(f"break_final: SE of {flop.getName()} fed from {port_name} through 40 buffers")
else:
    sys.exit(f"break_final: unknown fault {fault}")
odb.write_db(database, target)
