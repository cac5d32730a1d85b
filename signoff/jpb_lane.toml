# Lane partition (jpb_lane): implementation files, modes and lists

include = "signoff/jpb_lane.limits.toml"
design  = "designs/jpb_lane.json"

[files]
synth = "build/jpb_lane/synth.v"
odb   = "build/jpb_lane/final.odb"
gds   = "build/jpb_lane/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/jpb_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/jpb_lane.shift.sdc"]

# ---------------------------------------------------------------- port budgets
# Every lane port is a flop and the lane owns a quarter of the period beside
# it: 0.75 x period - 40 ps of setup uncertainty is outside the lane.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.8975]
output_ns = [0.0, 0.8975]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 7.46]
output_ns = [0.0, 7.46]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops before global placement and stitched after it; the RTL ties scan_out low"
