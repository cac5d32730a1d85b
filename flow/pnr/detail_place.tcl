# ============================================================================
# detail_place.tcl : legal placement and placed reports
# ============================================================================

source flow/pnr/load.tcl
source flow/pnr/picture.tcl
source flow/pnr/spine.tcl
load_stage $::env(PREVIOUS_ODB)
read_constraints
set_dont_use_list

# ---------------------------------------------------------------- legalise
legalise
optimize_mirroring
check_placement -verbose
check_macros
check_supplies
check_constrained
estimate_parasitics -placement
write_stage $::env(STAGE_ODB)

# ---------------------------------------------------------------- timing
report_to timing.rpt {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout capacitance slew} -digits 1
}
if {$::env(LOOP_MACRO) ne ""} {
  set loop_banks [get_cells -filter "ref_name == $::env(LOOP_MACRO)"]
  report_to loop.rpt {
    report_checks -path_delay max -group_path_count 3 -digits 1 -fields {fanout} \
      -through [get_pins -of_objects $loop_banks -filter "direction == output"] \
      -to [get_pins -of_objects $loop_banks -filter "name =~ addr_in*"]
  }
}
report_to area.rpt {
  report_design_area
  report_cell_usage
}

# ---------------------------------------------------------------- congestion
# Global routing is run once here for its congestion figures; the routed
# guides are not kept.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
report_to congestion.rpt {
  global_route -verbose -allow_congestion -congestion_report_file $::env(REPORTS)/congestion_markers.rpt
}
if {$::env(LEVEL_KIND) eq "top"} {
  report_to spine.rpt {
    report_spine
  }
}

# ---------------------------------------------------------------- picture
write_picture $::env(PICTURE)
