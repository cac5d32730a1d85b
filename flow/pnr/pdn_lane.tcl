# ============================================================================
# pdn_lane.tcl : lane power grid, M1 to M6
# ============================================================================

source flow/pnr/load.tcl
load_stage $::env(PREVIOUS_ODB)

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- cell grid
# M6 straps are the partition's supply pins; the top lands M7 on them.
define_pdn_grid -name lane -voltage_domains CORE -pins $::env(POWER_PIN_LAYER)
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# ---------------------------------------------------------------- macro grid
# The SRAMs bring horizontal M4 supply bars; M5 straps at twice the cell
# grid's density cross them and join the M6 straps above.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -name srams -macro -cells [lsort -unique $sram_masters] \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# ---------------------------------------------------------------- checks
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_stage $::env(STAGE_ODB)
