# ============================================================================
# finish.tcl : fill, views and routed timing of a level
# ============================================================================

source flow/pnr/load.tcl
source flow/pnr/picture.tcl
load_stage $::env(PREVIOUS_ODB) BOTH
set level_dir [file dirname $::env(STAGE_ODB)]
set design $::env(DESIGN_NAME)

# ---------------------------------------------------------------- fill
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supplies

# ---------------------------------------------------------------- views
# The database and DEF are written before extraction, which drops the
# router's patches.
write_stage $::env(STAGE_ODB)
write_def $level_dir/$design.def
write_verilog $level_dir/$design.v
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $level_dir/${design}_power.v

# ---------------------------------------------------------------- parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $level_dir/$design.spef

set ::clock_tree_built 1
read_constraints
# The extractor names the inner nodes of a bus port's net port[bit]:n,
# which the reader does not match to the port; those nets keep their other
# nodes.
suppress_message STA 1652
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/$design.spef
}
report_to final_timing.rpt {
  report_clock_skew
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout capacitance slew} -digits 1
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1
  report_design_area
}
write_picture $::env(ROUTED_PICTURE)
