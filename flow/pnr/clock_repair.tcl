# ============================================================================
# clock_repair.tcl : setup and hold repair on the built tree
# ============================================================================

# Port budgets count from the mean arrival at the port registers, which is
# known only once the tree is built, so the constraints are read afresh.
set ::clock_tree_built 1
source flow/pnr/load.tcl
load_stage $::env(PREVIOUS_ODB) BOTH
read_constraints
set_dont_use_list
estimate_parasitics -placement

report_to clock_repair_before.rpt {
  report_clock_skew
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations
legalise
check_placement -verbose
global_connect
estimate_parasitics -placement

report_to clock_repair.rpt {
  report_clock_skew
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_design_area
}
check_constrained
write_stage $::env(STAGE_ODB)
