# ============================================================================
# eco.tcl : threshold swaps on the routed database
# ============================================================================

set ::clock_tree_built 1
source flow/pnr/load.tcl
load_stage $::env(PREVIOUS_ODB) BOTH
set level_dir [file dirname $::env(STAGE_ODB)]
set block [ord::get_db_block]

# ---------------------------------------------------------------- parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $level_dir/eco.spef

read_constraints
set_dont_use_list
suppress_message STA 1652
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/eco.spef
}
report_to eco_before.rpt {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# ---------------------------------------------------------------- swaps
# Only threshold swaps are kept: the three flavours of a cell share their
# outline and pins, so no wire has to move. The repair also takes cells of
# the same footprint with other pins (a hold buffer became a BUFx4, whose
# pin A differs), and those go back to their first master. A swap marks
# its nets for the global router, which must be in its incremental mode for
# that or the swap stops the session. The 10 ps margin covers the
# difference between this extraction and sign-off's.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
global_route -start_incremental
repair_timing -setup -setup_margin 10 -sequence vt_swap -match_cell_footprint \
  -skip_buffering -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_size_down

proc pin_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

set swapped 0
set restored 0
set swaps [open $::env(REPORTS)/eco_swaps.txt w]
foreach inst [$block getInsts] {
  set before [dict get $masters [$inst getName]]
  set after [$inst getMaster]
  if {$before eq $after} {
    continue
  }
  if {[pin_shapes $before] ne [pin_shapes $after]} {
    $inst swapMaster $before
    puts "eco: [$inst getName] kept as [$before getName], not [$after getName]"
    incr restored
    continue
  }
  puts "eco: [$inst getName] [$before getName] -> [$after getName]"
  puts $swaps "[$inst getName] [$after getName]"
  incr swapped
}
close $swaps
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "eco: the instance count changed"
}
puts "eco: $swapped cells swapped, $restored kept"

report_to eco.rpt {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -group_path_count 3 -digits 1
  report_checks -path_delay min -group_path_count 3 -digits 1
}
# The incremental router drops the detailed wires of the nets that the
# repair touched, swapped or not, so this session's database is not kept:
# the next step applies the swaps to the routed database by itself.
file copy -force $::env(PREVIOUS_ODB) $::env(STAGE_ODB)
