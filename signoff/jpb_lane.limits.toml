# Lane partition (jpb_lane): the specification's limits

kind = "block"
kit  = "asap7"
cells = 48000                      # ceiling: twice the planned 24,000 cells

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% static drop

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64  = 2.0
fakeram7_128x64 = 1.2
fakeram7_256x32 = 1.2

# core_clk: 800 MHz in func, 100 MHz scan shift
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.040]

# Outline at RTL freeze: 52% starting utilization at 1.2:1 from the first
# synthesis, 108.432 x 90.720 um
[[goal]]
figure = "die_area_um2"
max    = 9837.0
