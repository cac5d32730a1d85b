# ============================================================================
# global_place.tcl : port buffers and timing-driven global placement
# ============================================================================

source flow/pnr/load.tcl
load_stage $::env(PREVIOUS_ODB)
read_constraints
set_dont_use_list

# ---------------------------------------------------------------- ports
buffer_ports -buffer_cell $::env(PORT_BUFFER)
global_connect

# ---------------------------------------------------------------- placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_to global_place.rpt {
  report_worst_slack -max
  report_tns
  report_design_area
}

# ---------------------------------------------------------------- checks
check_constrained
check_macros
check_supplies 0

write_stage $::env(STAGE_ODB)
