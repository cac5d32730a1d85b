# ============================================================================
# abstract.tcl : LEF and Liberty views of the placed lane
# ============================================================================

# One corner a session: with both loaded, the fast view would get the slow
# clock-to-output. The views rest on placement parasitics (not routed).
source flow/pnr/load.tcl
load_stage $::env(PREVIOUS_ODB) $::env(CORNER)

# write_timing_model counts the clock port's driving cell into every arc,
# so the driving cells are left out of the constraints read here.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
estimate_parasitics -placement

set corner [string tolower $::env(CORNER)]
write_timing_model -library_name jpb_lane_$corner -cell_name jpb_lane $::env(EXPECT)
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file dirname $::env(EXPECT)]/jpb_lane.lef
}
