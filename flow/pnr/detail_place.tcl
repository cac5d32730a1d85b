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
# Repair buffers join no group, and the detailed placer admits no cell
# outside a fenced group into its region: those that repair put inside a
# region join its group.
foreach region [[ord::get_db_block] getRegions] {
  set group [lindex [$region getGroups] 0]
  set adopted 0
  foreach box [$region getBoundaries] {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED" || [$inst getGroup] ne "NULL"} {
        continue
      }
      set cell [$inst getBBox]
      set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
      set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr adopted
      }
    }
  }
  puts "place: $adopted repair cells join the group of region [$region getName]"
}

# Repair puts buffers on long nets straight across the lanes; the nearest
# free row can then be half a lane's height away.
detailed_placement -max_displacement {2000 200}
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
