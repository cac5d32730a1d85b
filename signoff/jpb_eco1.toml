# Top level after ECO 1 (jpb_eco1): implementation files, modes and lists

include = ["signoff/jpb_eco1.limits.toml", "signoff/jpb.sources.toml"]
design  = "designs/jpb_eco1.json"

[files]
synth = "build/jpb_eco1/synth.v"
odb   = "build/jpb_eco1/final.odb"
gds   = "build/jpb_eco1/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["build/jpb_eco1/src/constraints/jpb.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/jpb_eco1/src/constraints/jpb.shift.sdc"]

# ---------------------------------------------------------------- port budgets
# In functional mode a core_clk scan input reaches only unselected scan-mux
# inputs and is held by the tester, so it has 250 ps; the scan outputs share
# the budget of the edge they leave from. Every port keeps its functional
# budget in shift.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.250]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.690]

[[timing.port]]
name      = "s_probe_*"
modes     = ["shift"]
input_ns  = [0.0, 0.560]
output_ns = [0.0, 0.690]

[[timing.port]]
name      = "m_result_*"
modes     = ["shift"]
input_ns  = [0.0, 0.560]
output_ns = [0.0, 0.690]

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "jpb_lane"
lef  = "build/jpb_lane/jpb_lane.lef"
gds  = "build/jpb_lane/final.gds"
lib  = { slow = "build/jpb_lane/jpb_lane_slow.lib", fast = "build/jpb_lane/jpb_lane_fast.lib", typical = "build/jpb_lane/jpb_lane_typ.lib" }

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops before global placement and stitched after it; the RTL ties the top's scan_out bits low"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
reason = "asynchronous reset pins, each into a two-flop synchroniser in both clock domains; the first stages stay out of the scan chains"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_cfg.request_toggle", "u_reg_core.ack_toggle"]
reason = "request and acknowledge toggles of the register handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_cfg.clear_request"]
to     = ["u_reg_core.probe_count", "u_reg_core.result_count", "u_reg_core.steal_count", "u_reg_core.nowork_count", "u_reg_core.node_read_count", "u_reg_core.steals_q", "u_reg_core.noworks_q", "u_reg_core.node_reads_q", "u_reg_core.u_probe_gate.u_icg", "u_reg_core.u_result_gate.u_icg", "u_reg_core.u_steal_gate.u_icg", "u_reg_core.u_nowork_gate.u_icg", "u_reg_core.u_node_read_gate.u_icg"]
reason = "counter clear (release 1.1, ECO 1) into the five event counters, their per-cycle sums and the five counter clock gates: held data like the register values, set with the write and held until the far side has taken it on its synchronised toggle (Riobamba-JPB design review, ECO1-3)"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_cfg.lane_enable", "u_reg_cfg.queue_threshold", "u_reg_cfg.chain_threshold", "u_reg_cfg.addr_q", "u_reg_core.snapshot"]
reason = "register values, read address and read snapshot, held until the far side has taken them on its synchronised toggle"

# ---------------------------------------------------------------- structure
[[allow]]
what   = "constant_output"
names  = ["m_result_tdata[41]", "m_result_tdata[42]", "m_result_tdata[43]", "m_result_tdata[44]", "m_result_tdata[45]", "m_result_tdata[46]", "m_result_tdata[47]", "m_result_tdata[48]", "m_result_tdata[49]", "m_result_tdata[50]", "m_result_tdata[51]", "m_result_tdata[52]", "m_result_tdata[53]", "m_result_tdata[54]", "m_result_tdata[55]", "m_result_tdata[56]", "m_result_tdata[57]", "m_result_tdata[58]", "m_result_tdata[59]", "m_result_tdata[60]", "m_result_tdata[61]", "m_result_tdata[62]", "m_result_tdata[63]"]
reason = "bits 63:41 of a result beat are 0 by the result format (Riobamba-JPB interface, section 3)"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest register, CHAIN_THRESHOLD, has 11 bits, and bits not in the register map are ignored on writes (Riobamba-JPB interface, section 4.2)"


# ---------------------------------------------------------------- frozen
# The ECO starts from release 1.0's routed top and keeps its ports, pins,
# outline, placement and clock tree.
[frozen]
start  = "build/jpb/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_reg_cfg.clear_request"]
reason = "the counter clear's cfg_clk flop is a new sink of the cfg_clk tree, on the leaf net of its scan neighbour; no tree cell is added or moved"

# ---------------------------------------------------------------- ECO size
# The edit adds 213 cells (Riobamba-JPB specification, section 16.4): the
# flop and 22 cells of decode and next state on the cfg side, and on the
# core side the capture and clear gates, 11 buffers, one gate for each of
# the 171 counter and sum bits and one for each of the five clock gates.
# The route of every net leaves 12 endpoints between +14.6 and +15.0 ps of
# hold at FF, under the route stage's 15 ps target, and each gets a delay
# cell (route record of ECO 1, section 2): 225 in all.
[[goal]]
figure = "cells_added"
max    = 225

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0
