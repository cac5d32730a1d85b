# ============================================================================
# resize.tcl : electrical and setup repair at the slow corner
# ============================================================================

source flow/pnr/load.tcl
load_stage $::env(PREVIOUS_ODB)
read_constraints
set_dont_use_list
estimate_parasitics -placement

report_to resize_before.rpt {
  report_worst_slack -max
  report_tns
}

# The functional constraints hold scan_en at 0, and repair leaves a constant
# net alone. It is freed for the electrical repair, so that its tree to
# every scan flop's SE gets buffered, and held again for the setup repair.
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
repair_design
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]
repair_timing -setup -skip_last_gasp
global_connect

report_to resize.rpt {
  report_worst_slack -max
  report_tns
  report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

write_stage $::env(STAGE_ODB)
