# ============================================================================
# floorplan.py : outline, rows, macros and keep-out of a level
# ============================================================================

import fnmatch
import math
import sys

import odb

import settings
from stage import config, open_database, save_database

database, block = open_database()
micron = block.getDbUnitsPerMicron()

ROW_HEIGHT = 0.27
PIN_GRID = 0.432          # common multiple of the site and the M5 pitch
M4_PITCH = 0.048
M4_OFFSET = 0.012


def dbu(value):
    return int(round(value * micron))


def um(value):
    return value / micron


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def instances_of(master_name):
    found = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == master_name),
                   key=lambda inst: inst.getName())
    if not found:
        sys.exit(f"floorplan: no instance of {master_name}")
    return found


def size_of(master_name):
    master = database.findMaster(master_name)
    return um(master.getWidth()), um(master.getHeight())


def signal_pin_y(master, orientation):
    """Centre height of a signal pin above the placed macro's lower edge."""
    for terminal in master.getMTerms():
        if terminal.getSigType() == "SIGNAL":
            box = terminal.getBBox()
            centre = (box.yMin() + box.yMax()) // 2
            return master.getHeight() - centre if orientation in ("MX", "R180") else centre
    return None


def place(inst, x, y, orientation, round_x=math.floor):
    """Place a macro with its lower-left corner at (x, y) um, on the site
    grid in x and with its M4 pins on the M4 tracks below y."""
    master = inst.getMaster()
    grid = PIN_GRID if master.getName() == "jpb_lane" else 0.054
    left = dbu(round_x(round(x / grid, 6)) * grid)
    bottom = dbu(y)
    pin = signal_pin_y(master, orientation)
    if pin is not None and master.getName() != "jpb_lane":
        bottom -= (bottom + pin - dbu(M4_OFFSET)) % dbu(M4_PITCH)
    inst.setOrient(orientation)
    inst.setLocation(0, 0)
    box = inst.getBBox()
    inst.setLocation(left - box.xMin(), bottom - box.yMin())
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    die = block.getDieArea()
    if box.xMin() < die.xMin() or box.yMin() < die.yMin() or box.xMax() > die.xMax() or box.yMax() > die.yMax():
        sys.exit(f"floorplan: {inst.getName()} does not fit the outline")
    print(f"floorplan: {inst.getName():34s} {master.getName():20s} {orientation:4s} "
          f"({um(box.xMin()):8.3f} {um(box.yMin()):8.3f}) ({um(box.xMax()):8.3f} {um(box.yMax()):8.3f})")


def cell_areas():
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(master.getWidth()) * um(master.getHeight())
        if master.isBlock():
            macros += area
        else:
            cells += area
    return cells, macros


# ---------------------------------------------------------------- lane
def lane_outline():
    cells, macros = cell_areas()
    utilization = settings.number(config, "CORE_UTILIZATION") / 100
    ratio = settings.number(config, "CORE_ASPECT_RATIO")
    if config.get("CORE_WIDTH"):
        width = settings.number(config, "CORE_WIDTH")
        height = settings.number(config, "CORE_HEIGHT")
    else:
        area = (cells + macros) / utilization
        height = snap_up(math.sqrt(area / ratio), 2 * ROW_HEIGHT)
        width = snap_up(height * ratio, PIN_GRID)
    print(f"floorplan: cells {cells:.1f} um2, macros {macros:.1f} um2, core {width:.3f} x {height:.3f} um, "
          f"utilization {100 * (cells + macros) / (width * height):.1f}%")
    return width + 2 * MARGIN_X, height + 2 * MARGIN_Y


def lane_macros(left, bottom, right, top):
    bank_width, bank_height = size_of("fakeram_256x64")
    column = settings.number(config, "WALKER_COLUMN")

    # node banks: 2 x 2 at the north-east corner, every addr_in at the middle
    banks = instances_of("fakeram_256x64")
    if len(banks) != 4:
        sys.exit(f"floorplan: {len(banks)} node banks, 4 expected")
    place(banks[1], right - bank_width, top - bank_height, "MX")
    east = um(banks[1].getBBox().xMin())
    north = um(banks[1].getBBox().yMin())
    west = east - column - bank_width
    place(banks[0], west, north, "R180", math.ceil)
    place(banks[3], east, north - bank_height, "R0")
    place(banks[2], west, north - bank_height, "MY", math.ceil)

    # directory above the queue on the west edge, pins facing east
    directory = instances_of("fakeram7_256x32")[0]
    queue = instances_of("fakeram7_128x64")[0]
    _, directory_height = size_of("fakeram7_256x32")
    _, queue_height = size_of("fakeram7_128x64")
    place(directory, left, top - directory_height, "MY")
    # The queue is the wider of the two: a gap below the directory keeps the
    # wires along the directory's pin edge off the queue's top edge (with the
    # two abutting, lane-route-2 kept one M4 spacing violation there).
    gap = settings.number(config, "SRAM_GAP")
    place(queue, left, um(directory.getBBox().yMin()) - gap - queue_height, "MY")


# ---------------------------------------------------------------- top
def top_outline():
    lane_width, lane_height = size_of("jpb_lane")
    west_band = settings.number(config, "WEST_BAND")
    channel = settings.number(config, "LANE_CHANNEL")
    spine = settings.number(config, "SPINE")
    margin = settings.number(config, "KEEP_OUT_MARGIN")
    lanes_east = west_band + 2 * lane_width + channel

    # The keep-out (a fifth of each side) must clear the north-east lane by
    # the margin: (lanes_east + band) / 5 <= band - margin.
    band = snap_up((lanes_east + 5 * margin) / 4, PIN_GRID)
    width = lanes_east + band
    height = snap_up(2 * lane_height + spine, 2 * ROW_HEIGHT)
    print(f"floorplan: lane {lane_width:.3f} x {lane_height:.3f} um, east band {band:.3f} um, "
          f"die {width:.3f} x {height:.3f} um")
    return width, height


def keep_out(width, height):
    return width - width / 5, height - height / 5, width, height


def top_macros(width, height):
    lane_width, lane_height = size_of("jpb_lane")
    west_band = settings.number(config, "WEST_BAND")
    second = west_band + lane_width + settings.number(config, "LANE_CHANNEL")
    north = height - lane_height
    slots = {"NW": (west_band, north, "R0"), "NE": (second, north, "R0"),
             "SW": (west_band, 0.0, "MX"), "SE": (second, 0.0, "MX")}
    for entry in config["LANE_SLOTS"].split():
        name, slot = entry.split(":")
        inst = block.findInst(name)
        if inst is None or inst.getMaster().getName() != "jpb_lane":
            sys.exit(f"floorplan: {name} is not a jpb_lane instance")
        place(inst, *slots[slot])

    # reorder buffer: two facing columns of four below the keep-out, with
    # the write crossbar and retire logic between them
    rob_width, rob_height = size_of("fakeregfile_128x64")
    banks = instances_of("fakeregfile_128x64")
    if len(banks) != 8:
        sys.exit(f"floorplan: {len(banks)} reorder-buffer banks, 8 expected")
    column_west = second + lane_width + settings.number(config, "MACRO_HALO")
    column_east = column_west + rob_width + settings.number(config, "ROB_CHANNEL")
    top = keep_out(width, height)[1] - settings.number(config, "KEEP_OUT_MARGIN")
    for index, inst in enumerate(banks):
        y = top if index % 4 == 0 else um(banks[index - 1].getBBox().yMin())
        if index < 4:
            place(inst, column_west, y - rob_height, "MY")
        else:
            place(inst, column_east, y - rob_height, "R0")


def fan_in(members):
    """Combinational cells that feed the members, back to the flops, macros
    and ports around them."""
    found = set(members)
    pending = list(members)
    while pending:
        inst = pending.pop()
        for term in inst.getITerms():
            if not term.isInputSignal() or term.getNet() is None:
                continue
            for driver in term.getNet().getITerms():
                cell = driver.getInst()
                if not driver.isOutputSignal() or cell in found:
                    continue
                name = cell.getMaster().getName()
                if cell.getMaster().isBlock() or name.startswith(("SDF", "DFF", "ICG", "TIE")):
                    continue
                found.add(cell)
                pending.append(cell)
    return found


def west_band_group(width, height):
    """Keep the probe ingress and the dispatcher, with the logic that feeds
    their registers, in the west band beside the probe pins. The region is
    exclusive, as the detailed placer admits no other cell inside it."""
    lanes = [inst.getBBox() for inst in instances_of("jpb_lane")]
    right = min(box.xMin() for box in lanes) - dbu(settings.number(config, "MACRO_HALO"))
    named = [inst for inst in block.getInsts()
             if any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in config["WEST_BAND_GROUP"].split())]
    if not named:
        sys.exit("floorplan: the west band group matches no instance")
    members = fan_in(named)
    region = odb.dbRegion_create(block, "west_band")
    region.setRegionType("EXCLUSIVE")
    odb.dbBox_create(region, dbu(MARGIN_X), dbu(MARGIN_Y), right, dbu(height - MARGIN_Y))
    group = odb.dbGroup_create(region, "west_band")
    for inst in members:
        group.addInst(inst)
    area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in members)
    print(f"floorplan: {len(named)} named instances and {len(members) - len(named)} cells of their fan-in "
          f"({area:.0f} um2) kept in the west band (x up to {um(right):.3f} um)")


def block_keep_out(width, height):
    x0, y0, x1, y1 = (dbu(value) for value in keep_out(width, height))
    odb.dbBlockage_create(block, x0, y0, x1, y1)
    tech = database.getTech()
    for name in ("M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4"):
        odb.dbObstruction_create(block, tech.findLayer(name), x0, y0, x1, y1)
    print(f"floorplan: keep-out ({um(x0):.3f} {um(y0):.3f}) ({um(x1):.3f} {um(y1):.3f}): "
          f"hard placement blockage, routing obstructions M1 to M4, no rows")
    return x0, y0


# ---------------------------------------------------------------- outline
# The core sits inside the outline by a small margin, so that the first and
# last rails and their vias lie wholly inside the die.
MARGIN_X, MARGIN_Y = (float(value) for value in config["CORE_MARGIN"].split())
if config["LEVEL_KIND"] == "partition":
    width, height = lane_outline()
else:
    width, height = top_outline()
block.setDieArea(odb.Rect(0, 0, dbu(width), dbu(height)))
core = (MARGIN_X, MARGIN_Y, width - MARGIN_X, height - MARGIN_Y)
block.setCoreArea(odb.Rect(*(dbu(value) for value in core)))

# Rows alternate R0 and MX from the bottom; in the keep-out they stop short
# of its west edge so that no rail or tap lands there.
site = None
for library in database.getLibs():
    site = site or library.findSite(config["PLACE_SITE"])
row_stop = dbu(core[2])
if config["LEVEL_KIND"] == "top":
    keep_out_x, keep_out_y = block_keep_out(width, height)
for index in range(int(round((core[3] - core[1]) / ROW_HEIGHT, 6))):
    y = dbu(core[1]) + index * site.getHeight()
    stop = row_stop
    if config["LEVEL_KIND"] == "top" and y + site.getHeight() > keep_out_y:
        stop = keep_out_x
    odb.dbRow_create(block, f"ROW_{index}", site, dbu(core[0]), y, "R0" if index % 2 == 0 else "MX",
                     "HORIZONTAL", (stop - dbu(core[0])) // site.getWidth(), site.getWidth())

if config["LEVEL_KIND"] == "partition":
    lane_macros(*core)
else:
    top_macros(width, height)
    if config.get("WEST_BAND_GROUP"):
        west_band_group(width, height)

save_database(database)
