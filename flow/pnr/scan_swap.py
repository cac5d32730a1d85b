# ============================================================================
# scan_swap.py : replace every flop by its scan twin
# ============================================================================

import fnmatch
import re
import sys

import odb

from stage import config, open_database, save_database

PLAIN = re.compile(r"^DFFHQN?x(\d)_ASAP7_75t_(R|L)$")
FORBIDDEN = re.compile(r"^(DFFASRHQN|DFFL|SDFL|(DFF|SDF|DHL|DLL|ICG)\w*_SL$)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")

database, block = open_database()


def master(name):
    found = database.findMaster(name)
    if found is None:
        sys.exit(f"scan swap: cell {name} is not in the libraries")
    return found


def port_net(name):
    port = block.findBTerm(name)
    if port is None or port.getNet() is None:
        sys.exit(f"scan swap: port {name} has no net")
    return port.getNet()


def driver_port(net):
    """Top-level port behind a net, through buffers and inverters."""
    for _ in range(8):
        if net is None:
            return None
        for port in net.getBTerms():
            if port.getIoType() == "INPUT":
                return port.getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            return None
        cell = drivers[0].getInst()
        inputs = [term for term in cell.getITerms() if term.isInputSignal()]
        if not REPEATER.match(cell.getMaster().getName()) or len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


# ---------------------------------------------------------------- find flops
scan_enable = port_net(config["SCAN_ENABLE_PORT"])
async_ports = set(config["ASYNC_RESET_PORTS"].split())
kept_names = config.get("SCAN_KEPT_NAMES", "").split()
inverter = master(config["SCAN_INVERTER"])

flops = []
kept = []
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if FORBIDDEN.match(name):
        sys.exit(f"scan swap: {inst.getName()} is a {name}, which has no approved scan twin")
    if not PLAIN.match(name):
        continue
    data = inst.findITerm("D").getNet()
    # A synchroniser's first stage stays out of the chains, so that nothing
    # but the crossing reaches it.
    if driver_port(data) in async_ports or any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in kept_names):
        kept.append(inst)
    else:
        flops.append(inst)

# ---------------------------------------------------------------- swap
# SDFH has only QN. A DFFHQx4 keeps its Q net through an inverter after the
# scan flop. SI stays open until the chains are stitched after placement.
for inst in flops:
    name = inst.getName()
    strength, flavour = PLAIN.match(inst.getMaster().getName()).groups()
    nets = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms()}
    orientation = inst.getOrient()
    odb.dbInst_destroy(inst)

    twin = odb.dbInst_create(block, master(f"SDFHx{strength}_ASAP7_75t_{flavour}"), name)
    twin.setOrient(orientation)
    twin.findITerm("D").connect(nets["D"])
    twin.findITerm("CLK").connect(nets["CLK"])
    twin.findITerm("SE").connect(scan_enable)
    if "QN" in nets:
        if nets["QN"] is not None:
            twin.findITerm("QN").connect(nets["QN"])
    elif nets.get("Q") is not None:
        inverted = odb.dbNet_create(block, f"{name}_qn")
        twin.findITerm("QN").connect(inverted)
        restore = odb.dbInst_create(block, inverter, f"{name}_q")
        restore.findITerm("A").connect(inverted)
        restore.findITerm("Y").connect(nets["Q"])

print(f"scan swap: {len(flops)} flops replaced by SDFH, {len(kept)} kept plain")
for inst in kept:
    print(f"scan swap: kept {inst.getName()} ({inst.getMaster().getName()}), a synchroniser first stage")

if len(kept) != int(config["SCAN_KEPT_FLOPS"]):
    sys.exit(f"scan swap: {len(kept)} synchroniser first stages found, "
             f"{config['SCAN_KEPT_FLOPS']} expected")

save_database(database)
