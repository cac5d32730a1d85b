# Top level after ECO 1 (jpb_eco1): the specification's limits, the same as the top's

kind = "block"
kit  = "asap7"
cells = 32000                      # ceiling: twice the planned 16,000 cells of the top's own

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% static drop

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_128x64 = 2.0

# Clocks: core_clk 800 MHz and cfg_clk 100 MHz in func, both 100 MHz in scan shift
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.040]

# Port budgets in func: every input of a stream 560 ps, every output 690 ps
[[timing.port]]
name      = "s_probe_*"
modes     = ["func"]
input_ns  = [0.0, 0.560]
output_ns = [0.0, 0.690]

[[timing.port]]
name      = "m_result_*"
modes     = ["func"]
input_ns  = [0.0, 0.560]
output_ns = [0.0, 0.690]

# Register port on cfg_clk: 5 ns each way
[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Sustained rate on the workload run: one probe per cycle
[[goal]]
figure = "bench_probes_per_cycle"
min    = 1.0

# Results leave at one per cycle over the workload, with no growing backlog
[[goal]]
figure = "bench_result_rate"
min    = 0.999

[[goal]]
figure = "bench_backlog_growth"
max    = 16

# Outline at RTL freeze: west band, four lanes with their channel and spine,
# and the east band that clears the north-east keep-out, 311.232 x 211.680 um
[[goal]]
figure = "die_area_um2"
max    = 65882.0
