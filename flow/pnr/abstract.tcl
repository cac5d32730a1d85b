# ============================================================================
# abstract.tcl : LEF and Liberty views of a routed level
# ============================================================================

# One corner a session: with both loaded, the fast view would get the slow
# clock-to-output.
set ::clock_tree_built 1
source flow/pnr/load.tcl
load_stage $::env(PREVIOUS_ODB) $::env(CORNER)
set design $::env(DESIGN_NAME)
set level_dir [file dirname $::env(EXPECT)]

# write_timing_model counts the clock port's driving cell into every arc,
# so the driving cells are left out of the constraints read here.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
# The extractor names the inner nodes of a bus port's net port[bit]:n,
# which the reader does not match to the port; those nets keep their other
# nodes.
suppress_message STA 1652
read_spef $level_dir/$design.spef

set corner [string tolower $::env(CORNER)]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(EXPECT)
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/$design.lef
}
