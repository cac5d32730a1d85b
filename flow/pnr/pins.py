# ============================================================================
# pins.py : signal pins by interface, clear of the supply straps
# ============================================================================

import fnmatch
import re
import sys

import odb

import settings
from stage import config, open_database, save_database

database, block = open_database()
tech = database.getTech()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
PIN_DEPTH = 0.288
EDGE_MARGIN = 2.0


def dbu(value):
    return int(round(value * micron))


def um(value):
    return value / micron


def bit_order(port):
    base, index = re.match(r"^(.*?)(?:\[(\d+)\])?$", port.getName()).groups()
    return base, int(index or 0)


signal_ports = [port for port in block.getBTerms() if port.getSigType() not in ("POWER", "GROUND")]
placed = set()


def ports_matching(patterns):
    found = []
    for pattern in patterns.split():
        group = sorted((port for port in signal_ports
                        if fnmatch.fnmatchcase(port.getName(), pattern) and port.getName() not in placed),
                       key=bit_order)
        if not group:
            sys.exit(f"pins: pattern {pattern} matches no port")
        for port in group:
            placed.add(port.getName())
        found += group
    return found


def tracks(layer, vertical):
    grid = block.findTrackGrid(layer)
    return grid.getGridX() if vertical else grid.getGridY()


def strap_spans(layer, side):
    """Coordinates along an edge taken by supply straps that reach it."""
    spans = []
    clearance = layer.getSpacing() + layer.getWidth() // 2
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia() or box.getTechLayer() != layer:
                    continue
                if side in ("south", "north"):
                    touches = box.yMin() <= die.yMin() + dbu(PIN_DEPTH) if side == "south" \
                        else box.yMax() >= die.yMax() - dbu(PIN_DEPTH)
                    low, high = box.xMin(), box.xMax()
                else:
                    touches = box.xMin() <= die.xMin() + dbu(PIN_DEPTH) if side == "west" \
                        else box.xMax() >= die.xMax() - dbu(PIN_DEPTH)
                    low, high = box.yMin(), box.yMax()
                if touches:
                    spans.append((low - clearance, high + clearance))
    return spans


def free_tracks(layer_name, side, low, high):
    layer = tech.findLayer(layer_name)
    vertical = side in ("south", "north")
    blocked = strap_spans(layer, side)
    return [position for position in tracks(layer, vertical)
            if dbu(low) <= position <= dbu(high)
            and not any(start <= position <= end for start, end in blocked)
            and position not in used[(layer_name, side)]]


used = {(layer, side): set() for layer in ("M3", "M4", "M5", "M6") for side in ("south", "north", "west", "east")}


def put(port, layer_name, side, position):
    layer = tech.findLayer(layer_name)
    half = layer.getWidth() // 2
    depth = dbu(PIN_DEPTH)
    if side == "south":
        box = (position - half, die.yMin(), position + half, die.yMin() + depth)
    elif side == "north":
        box = (position - half, die.yMax() - depth, position + half, die.yMax())
    elif side == "west":
        box = (die.xMin(), position - half, die.xMin() + depth, position + half)
    else:
        box = (die.xMax() - depth, position - half, die.xMax(), position + half)
    for old in list(port.getBPins()):
        odb.dbBPin_destroy(old)
    pin = odb.dbBPin_create(port)
    odb.dbBox_create(pin, layer, *box)
    pin.setPlacementStatus("FIRM")
    used[(layer_name, side)].add(position)


def spread(ports, layer_name, side, low, high):
    """Pins in the given order, evenly over [low, high] um along the edge."""
    choices = free_tracks(layer_name, side, low, high)
    if len(choices) < len(ports):
        sys.exit(f"pins: {len(ports)} pins do not fit {low:.1f}-{high:.1f} um on the {side} edge")
    for number, port in enumerate(ports):
        index = round(number * (len(choices) - 1) / max(len(ports) - 1, 1))
        put(port, layer_name, side, choices[index])
    print(f"pins: {len(ports):3d} on the {side:5s} edge ({layer_name}) from {um(choices[0]):7.2f} "
          f"to {um(choices[-1]):7.2f} um: {ports[0].getName()} .. {ports[-1].getName()}")


def nearest(layer_name, side, target):
    choices = free_tracks(layer_name, side, target - 2, target + 2)
    return min(choices, key=lambda position: abs(position - dbu(target)))


def macros(master_name):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == master_name),
                  key=lambda inst: inst.getName())


# ---------------------------------------------------------------- lane
# Every signal pin on the south edge, west to east in the order of the data;
# the clock sits at the middle so the tree is balanced from its pin.
def lane_pins():
    layer = config["PIN_LAYER"]
    width = um(die.xMax())
    clock = ports_matching(config["PIN_CLOCK"])[0]
    centre = nearest(layer, "south", width / 2)
    put(clock, layer, "south", centre)
    print(f"pins: {clock.getName()} at {um(centre):.2f} um on the south edge")
    reserved = (um(centre) - 1.0, um(centre) + 1.0)
    ordered = ports_matching(config["PIN_ORDER"])
    choices = [position for position in free_tracks(layer, "south", EDGE_MARGIN, width - EDGE_MARGIN)
               if not reserved[0] <= um(position) <= reserved[1]]
    if len(choices) < len(ordered):
        sys.exit("pins: the south edge is too short")
    for number, port in enumerate(ordered):
        index = round(number * (len(choices) - 1) / (len(ordered) - 1))
        put(port, layer, "south", choices[index])
    groups = {}
    for port in ordered:
        groups.setdefault(port.getName().split("_")[0], []).append(port)
    for prefix, ports in groups.items():
        xs = [um(port.getBBox().xMin()) for port in ports]
        print(f"pins: {len(ports):3d} {prefix:5s} on the south edge from {min(xs):7.2f} to {max(xs):7.2f} um")


# ---------------------------------------------------------------- top
def top_pins():
    vertical = config["PIN_LAYER"]
    horizontal = config["PIN_LAYER_SIDE"]
    lanes = [inst.getBBox() for inst in macros("jpb_lane")]
    south_lanes = sorted((box for box in lanes if box.yMin() == die.yMin()), key=lambda box: box.xMin())
    north_lanes = [box for box in lanes if box.yMin() != die.yMin()]
    spine_low = um(max(box.yMax() for box in south_lanes))
    spine_high = um(min(box.yMin() for box in north_lanes))
    lanes_west = um(min(box.xMin() for box in lanes))
    lanes_east = um(max(box.xMax() for box in lanes))
    reach = settings.number(config, "PIN_SPINE_REACH")

    # probe stream: west edge, centred on the spine
    spread(ports_matching(config["PINS_WEST"]), horizontal, "west",
           spine_low - reach, spine_high + reach)

    # results: east edge, beside the reorder buffer
    rob = [inst.getBBox() for inst in macros("fakeregfile_128x64")]
    spread(ports_matching(config["PINS_EAST"]), horizontal, "east",
           um(min(box.yMin() for box in rob)), um(max(box.yMax() for box in rob)))

    # core clock and reset: foot of the channel between the south lanes
    channel = (um(south_lanes[0].xMax()) + um(south_lanes[1].xMin())) / 2
    clock, reset = ports_matching(config["PINS_SOUTH_CHANNEL"])
    put(clock, vertical, "south", nearest(vertical, "south", channel))
    put(reset, vertical, "south", nearest(vertical, "south", channel + 1.0))
    print(f"pins: {clock.getName()} and {reset.getName()} at {channel:.2f} um on the south edge")

    # register port and cfg_clk: south edge of the east band; scan: west band
    spread(ports_matching(config["PINS_SOUTH_EAST"]), vertical, "south",
           lanes_east + EDGE_MARGIN, um(die.xMax()) - EDGE_MARGIN)
    spread(ports_matching(config["PINS_SOUTH_WEST"]), vertical, "south",
           EDGE_MARGIN / 2, lanes_west - EDGE_MARGIN / 2)


if config["LEVEL_KIND"] == "partition":
    lane_pins()
else:
    top_pins()

missing = [port.getName() for port in signal_ports if port.getName() not in placed]
if missing:
    sys.exit(f"pins: no place given to {', '.join(missing[:10])}")

save_database(database)
