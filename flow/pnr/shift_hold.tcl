# ============================================================================
# shift_hold.tcl : hold repair of the scan chains in shift mode
# ============================================================================

# The functional constraints hold scan_en at 0, so the chains' SI paths are
# repaired here under the shift constraints.
set ::clock_tree_built 1
source flow/pnr/load.tcl
load_stage $::env(PREVIOUS_ODB) BOTH
read_constraints [string map {.func.sdc .shift.sdc} $::env(SDC_FILE)]
set_dont_use_list
estimate_parasitics -placement

report_to shift_hold_before.rpt {
  report_worst_slack -min
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
legalise
check_placement -verbose
global_connect
estimate_parasitics -placement
report_to shift_hold.rpt {
  report_worst_slack -max
  report_worst_slack -min
}
write_stage $::env(STAGE_ODB)
