# ============================================================================
# pdn_top.tcl : top power grid, M1 to M9
# ============================================================================

source flow/pnr/load.tcl
load_stage $::env(PREVIOUS_ODB)

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- top grid
# Rails and M5/M6 straps fill the bands, spine and channels; the lanes and
# the keep-out cut them. M7 crosses everything and lands on the lanes' M6
# pins. The M8/M9 mesh carries the bump feed, its M9 straps are the pins.
# The cut pitches keep V6 and V8 at the deck's spacing, which pdngen's
# default via arrays break.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
# M7 to M9 are twice to three times as dense as in top-route-1, whose east
# band dropped 4.4% at the reorder-buffer SRAMs: that band draws about
# 80 mA of VDD on a fifth of the area, and most of the drop lay along the
# M9 straps between the bumps.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4  -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.6   -pitch 6.4  -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.6   -pitch 6.4  -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- lanes
define_pdn_grid -name lanes -macro -cells jpb_lane -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# ---------------------------------------------------------------- reorder buffer
define_pdn_grid -name rob -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid rob -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid rob -layers {M4 M5}
add_pdn_connect -grid rob -layers {M5 M6}

pdngen

# ---------------------------------------------------------------- checks
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_stage $::env(STAGE_ODB)
