# ============================================================================
# scan_stitch.py : scan chains by location after placement
# ============================================================================

import re
import sys

import odb

from stage import config, open_database, save_database

REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
TIE = re.compile(r"^TIE(LO|HI)")
BAND = 5.0

database, block = open_database()
micron = block.getDbUnitsPerMicron()


def clock_port(net, depth=16):
    """Clock port behind a clock net, through buffers and clock gates."""
    while net is not None and depth > 0:
        for port in net.getBTerms():
            return port.getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            return None
        cell = drivers[0].getInst()
        name = cell.getMaster().getName()
        if name.startswith("ICG"):
            net = cell.findITerm("CLK").getNet()
        elif REPEATER.match(name):
            net = [term for term in cell.getITerms() if term.isInputSignal()][0].getNet()
        else:
            return None
        depth -= 1
    return None


def port_net(name):
    port = block.findBTerm(name)
    if port is None:
        sys.exit(f"scan stitch: no port {name}")
    if port.getNet() is None:
        net = odb.dbNet_create(block, f"{name}_scan")
        port.connect(net)
    return port.getNet()


def drive_output(name, net):
    """Let the scan output port follow a chain's last flop. The RTL ties it
    low, so the tie cell behind it (through any buffers) is replaced."""
    port = block.findBTerm(name)
    sink = None
    current = port.getNet()
    while current is not None:
        drivers = [term for term in current.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            break
        cell = drivers[0].getInst()
        if TIE.match(cell.getMaster().getName()):
            break
        if not REPEATER.match(cell.getMaster().getName()):
            sys.exit(f"scan stitch: {name} is driven by {cell.getName()}, not a tie")
        sink = [term for term in cell.getITerms() if term.isInputSignal()][0]
        current = sink.getNet()
    if sink is None:
        port.disconnect()
        port.connect(net)
    else:
        sink.disconnect()
        sink.connect(net)


def output_net(flop):
    term = flop.findITerm("QN")
    if term.getNet() is None:
        term.connect(odb.dbNet_create(block, f"{flop.getName()}_scan_qn"))
    return term.getNet()


# ---------------------------------------------------------------- domains
flops = {}
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("SDFH"):
        domain = clock_port(inst.findITerm("CLK").getNet())
        if domain is None:
            sys.exit(f"scan stitch: no clock port behind {inst.getName()}")
        flops.setdefault(domain, []).append(inst)

def port_centre(name):
    box = block.findBTerm(name).getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def nearest(members, point):
    """The flop nearest a point (Manhattan), taken out of members."""
    best = min(members, key=lambda inst: abs(inst.getLocation()[0] - point[0]) + abs(inst.getLocation()[1] - point[1]))
    members.remove(best)
    return best


# ---------------------------------------------------------------- chains
# Flops are ordered in a serpentine over horizontal bands, and each domain's
# run is cut into its chains in that order. With SCAN_ENDS_AT_PORTS = 1 each
# chain first takes the free flop nearest its scan input and the one
# nearest its scan output as its ends, so that the port paths stay short and
# their registers share the clock arrival of one corner of the die; the
# long wires then lie between flops, inside the chain.
ends_at_ports = config.get("SCAN_ENDS_AT_PORTS", "0") == "1"
for entry in config["SCAN_CHAINS"].split():
    domain, span = entry.split(":")
    first, last = (int(span.split("-")[0]), int(span.split("-")[-1]))
    chains = list(range(first, last + 1))
    members = flops.pop(domain, [])
    ends = {}
    if ends_at_ports:
        for chain in chains:
            head = nearest(members, port_centre(f"scan_in[{chain}]"))
            tail = nearest(members, port_centre(f"scan_out[{chain}]"))
            ends[chain] = (head, tail)

    def position(inst):
        x, y = inst.getLocation()
        band = int(y / (BAND * micron))
        return band, x if band % 2 == 0 else -x

    members.sort(key=position)
    size = -(-len(members) // len(chains))
    for index, chain in enumerate(chains):
        part = members[index * size:(index + 1) * size]
        if chain in ends:
            part = [ends[chain][0]] + part + [ends[chain][1]]
        previous = port_net(f"scan_in[{chain}]")
        for flop in part:
            flop.findITerm("SI").connect(previous)
            previous = output_net(flop)
        drive_output(f"scan_out[{chain}]", previous)
        print(f"scan stitch: chain {chain} ({domain}) {len(part)} flops")

if flops:
    sys.exit(f"scan stitch: no chains given for {', '.join(flops)}")

save_database(database)
