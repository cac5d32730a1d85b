# ============================================================================
# edit.py : counter clear netlist edit on the routed top
# ============================================================================

import re
from collections import Counter

import odb


class EditError(Exception):
    pass


class Editor:
    """Adds cells and nets to a block and keeps a record of both."""

    def __init__(self, database, block):
        self.database = database
        self.block = block
        self.added = []
        self.touched = set()
        self.serial = 0

    # ------------------------------------------------------------ lookup
    def inst(self, name):
        # the database keeps the netlist's escaped brackets
        inst = self.block.findInst(name) or self.block.findInst(name.replace("[", "\\[").replace("]", "\\]"))
        if inst is None:
            raise EditError(f"instance {name} not found")
        return inst

    def insts(self, pattern, count=None):
        regex = re.compile(pattern)
        found = sorted((inst for inst in self.block.getInsts() if regex.fullmatch(inst.getName().replace("\\", ""))),
                       key=lambda inst: inst.getName())
        if not found or (count is not None and len(found) != count):
            raise EditError(f"{len(found)} instances match {pattern}, expected {count or 'some'}")
        return found

    def iterm(self, inst, pin):
        iterm = inst.findITerm(pin)
        if iterm is None:
            raise EditError(f"{inst.getName()} has no pin {pin}")
        return iterm

    def net(self, inst, pin):
        net = self.iterm(inst, pin).getNet()
        if net is None:
            raise EditError(f"{inst.getName()}/{pin} is not connected")
        return net

    # ------------------------------------------------------------ edits
    def cell(self, master_name, name, inputs, output_pin="Y"):
        """A new cell on existing nets; returns the net of its output."""
        master = self.database.findMaster(master_name)
        if master is None:
            raise EditError(f"master {master_name} not found")
        inst = self.add_inst(master, name)
        for pin, net in inputs.items():
            self.connect(inst, pin, net)
        output = self.new_net(f"{name}_{output_pin.lower()}")
        self.connect(inst, output_pin, output)
        return output

    def add_inst(self, master, name):
        if self.block.findInst(name) is not None:
            raise EditError(f"instance {name} exists already")
        inst = odb.dbInst_create(self.block, master, name)
        if inst is None:
            raise EditError(f"instance {name} could not be created")
        self.added.append(inst)
        return inst

    def new_net(self, name):
        if self.block.findNet(name) is not None:
            raise EditError(f"net {name} exists already")
        net = odb.dbNet_create(self.block, name)
        self.touched.add(name)
        return net

    def connect(self, inst, pin, net):
        iterm = self.iterm(inst, pin)
        if iterm.getNet() is not None:
            self.touched.add(iterm.getNet().getName())
            iterm.disconnect()
        iterm.connect(net)
        self.touched.add(net.getName())

    def insert_before(self, inst, pin, master_name, name, other_pins):
        """A two-input gate between a pin and the net that drove it.

        The old net goes to input A (B2 of an AO22), the other inputs to the
        nets given, and the output to the pin.
        """
        old = self.net(inst, pin)
        inputs = dict(other_pins)
        free = [pin for pin in ("A", "B2") if pin not in inputs and not (pin == "A" and "A1" in inputs)]
        inputs[free[0]] = old
        output = self.cell(master_name, name, inputs)
        self.connect(inst, pin, output)
        return output


def safe(name):
    return re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def location(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# ---------------------------------------------------------------- buffer tree
def clusters(insts, size):
    """Groups of at most `size` instances, cut by rows of the floor."""
    ordered = sorted(insts, key=lambda inst: (location(inst)[1], location(inst)[0]))
    count = (len(ordered) + size - 1) // size
    groups = []
    for index in range(count):
        group = ordered[index * len(ordered) // count:(index + 1) * len(ordered) // count]
        groups.append(sorted(group, key=lambda inst: location(inst)[0]))
    return groups


# ---------------------------------------------------------------- the edit
def counter_clear(editor, settings):
    block = editor.block
    gate_and = settings["ECO_AND"]
    gate_or = settings["ECO_OR"]
    buffer = settings["ECO_BUFFER"]
    root = settings["ECO_ROOT"]
    fanout = int(settings["ECO_FANOUT"])

    # cfg side state, one-hot as synthesis encoded it (COPY, WAIT, IDLE, DRAIN)
    state = [editor.inst(f"u_reg_cfg.state[{bit}]") for bit in range(4)]
    wait, idle, drain = state[1], state[2], state[3]
    req = editor.inst("u_reg_cfg.req_q")
    write = editor.inst("u_reg_cfg.we_q")
    address = [editor.inst(f"u_reg_cfg.addr_q[{bit}]") for bit in range(12)]
    data0 = editor.inst("u_reg_cfg.wdata_q[0]")
    toggle = editor.inst("u_reg_cfg.request_toggle")
    ack = editor.inst("u_reg_cfg.reg_ack")
    cfg_reset = editor.inst("u_cfg_reset_sync.stage2")
    core_reset_cfg = editor.inst("u_core_reset_cfg_sync.stage2")
    qn = lambda inst: editor.net(inst, "QN")

    # link reset of the cfg side: neither synchronised reset asserted
    link = editor.cell("NOR2x1_ASAP7_75t_R", "eco1_link_reset",
                       {"A": qn(cfg_reset), "B": qn(core_reset_cfg)})

    # write_counter_clear: idle, request, write, address 0x003
    control = editor.cell("NOR3x1_ASAP7_75t_R", "eco1_clear_control",
                          {"A": qn(idle), "B": qn(req), "C": qn(write)})
    low = editor.cell("NOR2x1_ASAP7_75t_R", "eco1_clear_address_low",
                      {"A": qn(address[0]), "B": qn(address[1])})
    high_a = editor.cell("AND5x1_ASAP7_75t_R", "eco1_clear_address_high_a",
                         {pin: qn(address[bit]) for pin, bit in zip("ABCDE", range(2, 7))})
    high_b = editor.cell("AND5x1_ASAP7_75t_R", "eco1_clear_address_high_b",
                         {pin: qn(address[bit]) for pin, bit in zip("ABCDE", range(7, 12))})
    write_clear_n = editor.cell("NAND4xp75_ASAP7_75t_R", "eco1_write_clear_n",
                                {"A": control, "B": low, "C": high_a, "D": high_b})
    write_clear = editor.cell("INVx1_ASAP7_75t_R", "eco1_write_clear", {"A": write_clear_n})
    start = editor.cell("AND2x2_ASAP7_75t_R", "eco1_clear_start", {"A": write_clear, "B": link})

    # The write now starts a transfer: the toggle flips, the state goes to
    # WAIT instead of DRAIN, and no ack is given from IDLE.
    editor.insert_before(toggle, "D", "XOR2xp5_ASAP7_75t_R", "eco1_toggle_d", {"B": start})
    editor.insert_before(wait, "D", "OR2x2_ASAP7_75t_R", "eco1_wait_d", {"B": start})

    # For DRAIN and the ack the whole next state under the write is rebuilt
    # as synthesis maps the state machine, which ORs the terms of every state
    # bit that is set: equivalence compares next states in every state, the
    # unreachable ones with two bits set included.
    ack_sync = editor.inst("u_reg_cfg.u_ack_sync.stage2")
    handshake_n = editor.cell("XOR2xp5_ASAP7_75t_R", "eco1_handshake_n", {"A": qn(ack_sync), "B": qn(toggle)})
    wait_done = editor.cell("NOR2x1_ASAP7_75t_R", "eco1_wait_done", {"A": qn(wait), "B": handshake_n})
    drain_held = editor.cell("NOR2x1_ASAP7_75t_R", "eco1_drain_held", {"A": qn(drain), "B": qn(ack)})
    ack_next = editor.cell("AND2x2_ASAP7_75t_R", "eco1_ack_next", {"A": wait_done, "B": link})
    drain_any = editor.cell("OR2x2_ASAP7_75t_R", "eco1_drain_any", {"A": wait_done, "B": drain_held})
    drain_next = editor.cell("AND2x2_ASAP7_75t_R", "eco1_drain_next", {"A": drain_any, "B": link})
    editor.insert_before(ack, "D", "AO22x1_ASAP7_75t_R", "eco1_ack_d",
                         {"A1": write_clear, "A2": ack_next, "B1": write_clear_n})
    editor.insert_before(drain, "D", "AO22x1_ASAP7_75t_R", "eco1_drain_d",
                         {"A1": write_clear, "A2": drain_next, "B1": write_clear_n})

    # clear_request, reloaded in IDLE and held otherwise
    neighbour = scan_neighbour(editor, settings, [idle, req, write, data0])
    flop_master = editor.database.findMaster(settings["ECO_FLOP"])
    flop = editor.add_inst(flop_master, "u_reg_cfg.clear_request")
    request_q_n = editor.new_net("u_reg_cfg.clear_request_qn")
    editor.connect(flop, "QN", request_q_n)
    request_q = editor.cell("INVx1_ASAP7_75t_R", "eco1_clear_request_q", {"A": request_q_n})
    data = editor.cell("INVx1_ASAP7_75t_R", "eco1_clear_data", {"A": qn(data0)})
    select = editor.cell("AO22x1_ASAP7_75t_R", "eco1_clear_request_select",
                         {"A1": write_clear, "A2": data, "B1": qn(idle), "B2": request_q})
    next_request = editor.cell("AND2x2_ASAP7_75t_R", "eco1_clear_request_d", {"A": select, "B": link})
    editor.connect(flop, "D", next_request)
    editor.connect(flop, "CLK", editor.net(neighbour, "CLK"))
    editor.connect(flop, "SE", editor.net(neighbour, "SE"))
    stitch(editor, neighbour, flop)

    # core side: clear = capture && clear_request
    request_sync = editor.inst("u_reg_core.u_request_sync.stage2")
    ack_toggle = editor.inst("u_reg_core.ack_toggle")
    capture_n = editor.cell("XNOR2xp5_ASAP7_75t_R", "eco1_capture_n",
                            {"A": qn(request_sync), "B": qn(ack_toggle)})
    clear = editor.cell("NOR2x1_ASAP7_75t_R", "eco1_clear", {"A": capture_n, "B": request_q_n})
    clear_n = editor.cell(root, "eco1_clear_n", {"A": capture_n, "B": request_q_n})

    # counters and registered sums: D = D and not clear
    names = []
    for counter in ("probe_count", "result_count", "steal_count", "nowork_count", "node_read_count"):
        names += editor.insts(rf"u_reg_core\.{counter}\[\d+\]", 32)
    for total in ("steals_q", "noworks_q", "node_reads_q"):
        names += editor.insts(rf"u_reg_core\.{total}\[\d+\]")
    for index, group in enumerate(clusters(names, fanout)):
        local = editor.cell(buffer, f"eco1_clear_buffer_{index}", {"A": clear_n})
        for register in group:
            editor.insert_before(register, "D", gate_and, f"eco1_clear_{safe(register.getName())}", {"B": local})

    # the five counter clock gates open for the clear
    gates = [editor.inst(f"u_reg_core.u_{name}_gate.u_icg")
             for name in ("probe", "result", "steal", "nowork", "node_read")]
    for gate in gates:
        editor.insert_before(gate, "ENA", gate_or, f"eco1_enable_{safe(gate.getName())}", {"B": clear})

    return {"registers": len(names), "gates": len(gates), "neighbour": neighbour.getName(), "flop": flop}


# ---------------------------------------------------------------- scan
def scan_neighbour(editor, settings, near):
    """The nearest ungated cfg_clk scan flop whose QN feeds one scan input."""
    x = sum(location(inst)[0] for inst in near) // len(near)
    y = sum(location(inst)[1] for inst in near) // len(near)
    candidates = []
    for inst in editor.insts(settings["ECO_SCAN_CANDIDATES"]):
        if not inst.getMaster().getName().startswith("SDFH"):
            continue
        clock = editor.net(inst, "CLK")
        if any(term.getMTerm().getName() == "GCLK" for term in clock.getITerms()):
            continue
        loads = [term for term in editor.net(inst, "QN").getITerms() if term.getMTerm().getName() == "SI"]
        if len(loads) != 1:
            continue
        lx, ly = location(inst)
        candidates.append((abs(lx - x) + abs(ly - y), inst.getName(), inst))
    if not candidates:
        raise EditError("no scan neighbour for clear_request")
    return min(candidates)[2]


def stitch(editor, neighbour, flop):
    """Puts the flop into the chain right after its neighbour."""
    chain = editor.net(neighbour, "QN")
    following = [term for term in chain.getITerms() if term.getMTerm().getName() == "SI"][0]
    editor.connect(following.getInst(), "SI", editor.net(flop, "QN"))
    editor.connect(flop, "SI", chain)


# ---------------------------------------------------------------- placement
def place_near_loads(editor):
    """Each new cell starts at the mean of the cells it connects to.

    Cells that connect only to other new cells are placed in later passes,
    from the new cells already placed.
    """
    new = {inst.getName() for inst in editor.added}
    placed = set()
    waiting = list(editor.added)
    while waiting:
        later = []
        for inst in waiting:
            points = []
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                for other in net.getITerms():
                    neighbour = other.getInst()
                    name = neighbour.getName()
                    if name == inst.getName():
                        continue
                    if (name not in new and neighbour.isPlaced()) or name in placed:
                        points.append(location(neighbour))
            if not points:
                later.append(inst)
                continue
            x = sum(point[0] for point in points) // len(points)
            y = sum(point[1] for point in points) // len(points)
            inst.setLocation(x, y)
            inst.setPlacementStatus("PLACED")
            placed.add(inst.getName())
        if len(later) == len(waiting):
            raise EditError(f"{len(later)} new cells connect to no placed cell")
        waiting = later


def summary(editor):
    kinds = Counter(inst.getMaster().getName() for inst in editor.added)
    return kinds
