# ============================================================================
# check_floorplan.py : placed level against its floorplan and scan targets
# ============================================================================

# Run as: openroad -python -exit flow/check_floorplan.py LEVEL DATABASE [SETTINGS]

import fnmatch
import os
import re
import sys
import tomllib

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "pnr"))
import settings

level, database_path = sys.argv[1:3]
settings_path = sys.argv[3] if len(sys.argv) > 3 else f"flow/{level}/config.mk"
config = settings.read(settings_path)
limits = tomllib.load(open(f"signoff/{level}.limits.toml", "rb"))

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
tech = database.getTech()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

FLOW_INSERTED = re.compile(r"^(TAP_|PHY_|input\d|output\d|place\d|rebuffer\d|split\d|wire\d|max_|clone\d|hold\d)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
# fill and decap cells, which occupy rows but hold no logic
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP)")
faults = []


def um2_text(value):
    return f"{value:.0f}"
notes = []


def um(value):
    return value / micron


def fail(text):
    faults.append(text)


def check(condition, text):
    if not condition:
        fail(text)
    return condition


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d", name) else 0


def instances_of(master_name):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == master_name),
                  key=lambda inst: inst.getName())


def signal_ports():
    return [port for port in block.getBTerms() if port.getSigType() not in ("POWER", "GROUND")]


def port_side(port):
    box = port.getBBox()
    sides = []
    if box.yMin() == die.yMin():
        sides.append("south")
    if box.yMax() == die.yMax():
        sides.append("north")
    if box.xMin() == die.xMin():
        sides.append("west")
    if box.xMax() == die.xMax():
        sides.append("east")
    return sides


def overlaps(box, x0, y0, x1, y1):
    return box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax()


# ---------------------------------------------------------------- outline
width = um(die.xMax() - die.xMin())
height = um(die.yMax() - die.yMin())
core_area = um(core.xMax() - core.xMin()) * um(core.yMax() - core.yMin())
start_cells = placed_cells = macros = physical = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = um(master.getWidth()) * um(master.getHeight())
    if master.isBlock():
        macros += area
        continue
    if PHYSICAL.match(master.getName()):
        physical += area
        continue
    placed_cells += area
    if not FLOW_INSERTED.match(inst.getName()):
        start_cells += area
start = 100 * (start_cells + macros) / core_area
placed = 100 * (placed_cells + macros) / core_area
print(f"outline: {width:.3f} x {height:.3f} um, ratio {width / height:.3f}, core {core_area:.0f} um2")
print(f"utilization: {start:.1f}% from the netlist's cells, {placed:.1f}% as placed (taps and repair included), "
      f"{um2_text(physical)} um2 of fill and decap cells left out")

# The target sizes the floorplan. A routed database has the tree, the
# repairs and the resized cells on top of the netlist's own, so its
# figures are measured and written down, not held to the target.
routed = any(net.getWire() is not None for net in block.getNets())
if config["LEVEL_KIND"] == "partition":
    target = settings.number(config, "CORE_UTILIZATION")
    if routed:
        notes.append(f"routed database: utilization {start:.1f}% and {placed:.1f}% as placed, measured only; "
                     f"the target of {target:.0f}% +/- 2 is judged on the floorplan")
    else:
        check(abs(start - target) <= 2.0, f"utilization {start:.1f}%, target {target:.0f}% +/- 2")
    ratio = settings.number(config, "CORE_ASPECT_RATIO")
    check(abs(width / height / ratio - 1) <= 0.03, f"aspect ratio {width / height:.3f}, target {ratio} +/- 3%")

# ---------------------------------------------------------------- layers
top_layer = limits["routing"]["top_layer"]
supply_layer = limits["routing"]["top_supply_layer"]
check(config["MAX_ROUTING_LAYER"] == top_layer,
      f"settings route signals to {config['MAX_ROUTING_LAYER']}, the limit is {top_layer}")
for port in signal_ports():
    for pin in port.getBPins():
        for box in pin.getBoxes():
            name = box.getTechLayer().getName()
            check(layer_number(name) <= layer_number(top_layer), f"pin {port.getName()} on {name}, above {top_layer}")
highest = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia():
                    highest = max(highest, layer_number(box.getTechLayer().getName()))
check(highest <= layer_number(supply_layer), f"supply wires reach M{highest}, the limit is {supply_layer}")
print(f"layers: signal limit {top_layer}, supply wires up to M{highest} (limit {supply_layer})")

# ---------------------------------------------------------------- macros
grid = tech.getManufacturingGrid() if tech.hasManufacturingGrid() else 1
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    x, y = inst.getLocation()
    check(x % grid == 0 and y % grid == 0, f"macro {inst.getName()} is off the manufacturing grid")
    check(inst.getOrient() in ("R0", "R180", "MX", "MY"), f"macro {inst.getName()} is {inst.getOrient()}")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"macro {inst.getName()} is not fixed")


def pin_box(inst, prefix):
    boxes = []
    for term in inst.getITerms():
        if term.getMTerm().getName().startswith(prefix):
            boxes.append(term.getBBox())
    return (min(box.xMin() for box in boxes), min(box.yMin() for box in boxes),
            max(box.xMax() for box in boxes), max(box.yMax() for box in boxes))


def lane_macros():
    banks = instances_of("fakeram_256x64")
    if not check(len(banks) == 4, f"{len(banks)} node banks, 4 expected"):
        return
    boxes = [bank.getBBox() for bank in banks]
    west = min(box.xMin() for box in boxes)
    east = max(box.xMax() for box in boxes)
    south = min(box.yMin() for box in boxes)
    north = max(box.yMax() for box in boxes)
    middle_x = (west + east) / 2
    middle_y = (south + north) / 2
    expected = {("west", "north"): "R180", ("east", "north"): "MX", ("west", "south"): "MY", ("east", "south"): "R0"}
    inner_west = inner_east = None
    for bank, box in zip(banks, boxes):
        column = "west" if box.xMax() <= middle_x else "east"
        row = "north" if box.yMin() >= middle_y else "south"
        check(bank.getOrient() == expected[(column, row)],
              f"{bank.getName()} ({column}, {row}) is {bank.getOrient()}, {expected[(column, row)]} expected")
        x0, y0, x1, y1 = pin_box(bank, "addr_in")
        facing = x0 >= box.xMax() - micron if column == "west" else x1 <= box.xMin() + micron
        check(facing, f"{bank.getName()}: addr_in is not on the edge facing the walker column")
        check(abs((y0 + y1) / 2 - middle_y) <= 5 * micron,
              f"{bank.getName()}: addr_in is {um(abs((y0 + y1) / 2 - middle_y)):.1f} um from the cluster's middle")
        if column == "west":
            inner_west = max(inner_west or box.xMax(), box.xMax())
        else:
            inner_east = min(inner_east or box.xMin(), box.xMin())
    column_width = um(inner_east - inner_west)
    check(column_width <= settings.number(config, "WALKER_COLUMN") + 1e-6,
          f"walker column {column_width:.3f} um, at most {config['WALKER_COLUMN']}")
    check(north >= core.yMax() - 2 * micron, "the bank cluster is not on the north side")
    print(f"macros: node banks 2 x 2, walker column {column_width:.2f} um, addr_in at the middle")
    for master_name in ("fakeram7_128x64", "fakeram7_256x32"):
        for inst in instances_of(master_name):
            box = inst.getBBox()
            x0, _, x1, _ = pin_box(inst, "addr_in")
            check(box.xMin() <= core.xMin() + 20 * micron, f"{inst.getName()} is not on the west side")
            check(x0 >= box.xMax() - micron, f"{inst.getName()}: pins do not face east")


def top_macros():
    slots = dict(entry.split(":") for entry in config["LANE_SLOTS"].split())
    lanes = {inst.getName(): inst for inst in instances_of("jpb_lane")}
    check(set(lanes) == set(slots), f"lanes {sorted(lanes)} against slots {sorted(slots)}")
    middle_x = (die.xMin() + die.xMax()) / 2
    middle_y = (die.yMin() + die.yMax()) / 2
    for name, slot in slots.items():
        inst = lanes.get(name)
        if inst is None:
            continue
        box = inst.getBBox()
        wanted = "R0" if slot[0] == "N" else "MX"
        check(inst.getOrient() == wanted, f"{name} is {inst.getOrient()}, {wanted} expected")
        row = "N" if box.yMin() > middle_y else "S"
        column = "W" if (box.xMin() + box.xMax()) / 2 < (min(b.getBBox().xMin() for b in lanes.values())
                                                         + max(b.getBBox().xMax() for b in lanes.values())) / 2 else "E"
        check(row + column == slot, f"{name} sits at {row + column}, {slot} expected")
    lane_boxes = [inst.getBBox() for inst in lanes.values()]
    for first in lane_boxes:
        for second in lane_boxes:
            if first.xMax() <= second.xMin() and first.yMin() < second.yMax() and second.yMin() < first.yMax():
                gap = um(second.xMin() - first.xMax())
                check(gap <= 12.0, f"channel of {gap:.2f} um between lanes, at most 12")
                print(f"channels: {gap:.2f} um between lanes at y {um(first.yMin()):.1f}")
    band_west = max(box.xMax() for box in lane_boxes)
    rob = instances_of("fakeregfile_128x64")
    check(len(rob) == 8, f"{len(rob)} reorder-buffer banks, 8 expected")
    for inst in rob:
        box = inst.getBBox()
        check(box.xMin() >= band_west, f"{inst.getName()} is not in the east band")
    print(f"macros: lanes in their slots, {len(rob)} reorder-buffer banks in the east band")


if config["LEVEL_KIND"] == "partition":
    lane_macros()
else:
    top_macros()

# ---------------------------------------------------------------- keep-out
if config["LEVEL_KIND"] == "top":
    x0, y0 = die.xMax() - (die.xMax() - die.xMin()) // 5, die.yMax() - (die.yMax() - die.yMin()) // 5
    x1, y1 = die.xMax(), die.yMax()
    crowded = [inst.getName() for inst in block.getInsts() if overlaps(inst.getBBox(), x0, y0, x1, y1)]
    check(not crowded, f"{len(crowded)} instances in the keep-out, {crowded[:3]}")
    low = 0
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                layer = box.getTechLayer()
                name = layer.getName() if not box.isVia() else box.getBlockVia().getBottomLayer().getName() \
                    if box.getBlockVia() else box.getTechVia().getBottomLayer().getName()
                if layer_number(name) < 5 and overlaps(box, x0, y0, x1, y1):
                    low += 1
        if net.getWire() is not None:
            paths = odb.dbWirePathItr()
            paths.begin(net.getWire())
            path = odb.dbWirePath()
            item = odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(item):
                    shape = item.shape
                    layer = item.layer
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        layer = via.getBottomLayer() if via is not None else layer
                    if layer is None:
                        fail(f"a wire shape of {net.getName()} has no layer")
                        continue
                    if layer_number(layer.getName()) < 5 and overlaps(shape, x0, y0, x1, y1):
                        low += 1
    for port in block.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                if layer_number(box.getTechLayer().getName()) < 5 and overlaps(box, x0, y0, x1, y1):
                    low += 1
    for row in block.getRows():
        if overlaps(row.getBBox(), x0, y0, x1, y1):
            low += 1
    check(low == 0, f"{low} rows, wires, straps or pins below M5 in the keep-out")
    print(f"keep-out: ({um(x0):.1f} {um(y0):.1f}) ({um(x1):.1f} {um(y1):.1f}), "
          f"{len(crowded)} instances, {low} shapes below M5")

# ---------------------------------------------------------------- pins
if config["LEVEL_KIND"] == "partition":
    groups = config["PIN_ORDER"].split()
    positions = {}
    for port in signal_ports():
        name = port.getName()
        check(port_side(port) == ["south"], f"pin {name} is not on the south edge")
        if fnmatch.fnmatchcase(name, config["PIN_CLOCK"]):
            continue
        group = next((index for index, pattern in enumerate(groups) if fnmatch.fnmatchcase(name, pattern)), None)
        if check(group is not None, f"pin {name} is in no interface group"):
            positions.setdefault(group, []).append(port.getBBox().xMin())
    order = [positions[index] for index in sorted(positions)]
    for earlier, later in zip(order, order[1:]):
        check(max(earlier) < min(later), "interface groups overlap or are out of order west to east")
    print(f"pins: {len(signal_ports())} on the south edge, {len(order)} groups in data order")
else:
    sides = {"west": config["PINS_WEST"], "east": config["PINS_EAST"],
             "south": " ".join((config["PINS_SOUTH_CHANNEL"], config["PINS_SOUTH_EAST"], config["PINS_SOUTH_WEST"]))}
    for port in signal_ports():
        wanted = next((side for side, patterns in sides.items()
                       if any(fnmatch.fnmatchcase(port.getName(), pattern) for pattern in patterns.split())), None)
        check(wanted is not None and port_side(port) == [wanted],
              f"pin {port.getName()} on {port_side(port)}, {wanted} expected")
    lanes = [inst.getBBox() for inst in instances_of("jpb_lane")]
    south_lanes = sorted((box for box in lanes if box.yMin() == die.yMin()), key=lambda box: box.xMin())
    clock = block.findBTerm(config["PINS_SOUTH_CHANNEL"].split()[0])
    if len(south_lanes) == 2 and clock is not None:
        x = clock.getBBox().xMin()
        check(south_lanes[0].xMax() <= x <= south_lanes[1].xMin(), "core_clk is not at the foot of the channel")
    for name in config["PINS_SOUTH_EAST"].split():
        for port in signal_ports():
            if fnmatch.fnmatchcase(port.getName(), name):
                check(port.getBBox().xMin() >= max(box.xMax() for box in lanes),
                      f"pin {port.getName()} is not below the east band")
    print(f"pins: {len(signal_ports())} on their edges")

# ---------------------------------------------------------------- scan
scan_port = block.findBTerm(config["SCAN_ENABLE_PORT"])
async_ports = set(config["ASYNC_RESET_PORTS"].split())
kept_names = config.get("SCAN_KEPT_NAMES", "").split()


def source_port(net):
    """Input port behind a net through repeaters, however many."""
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        for port in net.getBTerms():
            if port.getIoType() == "INPUT":
                return port.getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1 or not REPEATER.match(drivers[0].getInst().getMaster().getName()):
            return None
        inputs = [term for term in drivers[0].getInst().getITerms() if term.isInputSignal()]
        net = inputs[0].getNet() if len(inputs) == 1 else None
    return None


scan_flops = plain = wrong_enable = open_inputs = 0
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if name.startswith("SDFH"):
        scan_flops += 1
        if source_port(inst.findITerm("SE").getNet()) != scan_port.getName():
            wrong_enable += 1
        if inst.findITerm("SI").getNet() is None:
            open_inputs += 1
    elif name.startswith(("DFF", "SDFL")):
        plain += 1
        named = any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in kept_names)
        if not named and source_port(inst.findITerm("D").getNet()) not in async_ports:
            fail(f"flop {inst.getName()} ({name}) is not a scan flop")
check(plain == int(config["SCAN_KEPT_FLOPS"]),
      f"{plain} plain flops, {config['SCAN_KEPT_FLOPS']} synchroniser first stages expected")
check(wrong_enable == 0, f"{wrong_enable} scan flops whose SE is not driven from {scan_port.getName()}")
print(f"scan: {scan_flops} scan flops, {plain} synchroniser first stages kept plain, SE from {scan_port.getName()}")


def clock_port(net, depth=24):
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


def trace_chain(port):
    """Flops from a scan output back to its scan input, or None if broken."""
    members = []
    net = port.getNet()
    for _ in range(100000):
        if net is None:
            return None
        if any(term.getName().startswith("scan_in[") for term in net.getBTerms()):
            return members
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            return None
        cell = drivers[0].getInst()
        if cell.getMaster().getName().startswith("SDFH"):
            members.append(cell)
            net = cell.findITerm("SI").getNet()
        elif REPEATER.match(cell.getMaster().getName()):
            net = [term for term in cell.getITerms() if term.isInputSignal()][0].getNet()
        else:
            return None
    return None


if open_inputs == scan_flops:
    notes.append("scan chains are not stitched yet (SI open on every scan flop); stitching follows placement")
else:
    check(open_inputs == 0, f"{open_inputs} of {scan_flops} scan inputs open")
    on_chains = 0
    for entry in config["SCAN_CHAINS"].split():
        domain, span = entry.split(":")
        first, last = (int(span.split("-")[0]), int(span.split("-")[-1]))
        for chain in range(first, last + 1):
            members = trace_chain(block.findBTerm(f"scan_out[{chain}]"))
            if check(members is not None, f"scan chain {chain} is broken"):
                check(len(members) <= int(config["SCAN_CHAIN_MAX"]),
                      f"scan chain {chain} has {len(members)} flops, at most {config['SCAN_CHAIN_MAX']}")
                foreign = [inst.getName() for inst in members if clock_port(inst.findITerm("CLK").getNet()) != domain]
                check(not foreign, f"scan chain {chain} ({domain}) holds {len(foreign)} flops of another clock, "
                      f"first {foreign[:1]}")
                print(f"scan: chain {chain} ({domain}) {len(members)} flops")
                on_chains += len(members)
    check(on_chains == scan_flops, f"{on_chains} of {scan_flops} scan flops on the chains")
    print(f"scan: {on_chains} flops on the chains")

# ---------------------------------------------------------------- verdict
for note in notes:
    print(f"note: {note}")
for text in faults:
    print(f"FAULT: {text}")
print(f"check_floorplan {level}: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
sys.exit(1 if faults else 0)
