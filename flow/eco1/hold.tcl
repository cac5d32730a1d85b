# ============================================================================
# hold.tcl : routed timing of the ECO, delay cells on touched endpoints
# ============================================================================

set ::clock_tree_built 1
set block [ord::get_db_block]

# ---------------------------------------------------------------- parasitics
# Parasitics before constraints, as sign-off reads them (eco.tcl).
proc eco_timing {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  suppress_message STA 1652
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
eco_timing $::env(REPORTS)/eco_route.spef
read_constraints
set_dont_use_list
report_to eco_route_timing.rpt {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -through [get_pins eco1_*/Y] -group_path_count 5 -digits 1
  report_checks -path_delay min -through [get_pins eco1_*/Y] -group_path_count 5 -digits 1
}

# ---------------------------------------------------------------- endpoints
# Only pins of the nets that the edit touched are looked at: the rest of the
# top keeps the release's hold cells and margins.
set target $::env(ECO_HOLD_TARGET)
set setup_floor 10.0
set endpoints {}
set touched [split [string trim [read [open $::env(REPORTS)/eco_touched_nets.txt]]] "\n"]
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    set mterm [[$iterm getMTerm] getName]
    if {!([string match SDFH* $master] && $mterm in {D SI}) && !([string match ICG* $master] && $mterm eq "ENA")} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/$mterm]
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $target} {
      lappend endpoints [get_full_name $pin]
    }
  }
}
# After a route of every net, every endpoint is looked at.
if {$::env(ECO_ROUTE_METHOD) eq "all"} {
  foreach path [find_timing_paths -path_delay min -slack_max $target -group_path_count 2000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_pins -quiet [get_full_name $pin]] ne ""} {
      lappend endpoints [get_full_name $pin]
    }
  }
  set endpoints [lsort -unique $endpoints]
}
puts "eco: [llength $endpoints] endpoints under the hold target of $target ps"

# ---------------------------------------------------------------- delay cells
set cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set inserted {}
if {[llength $endpoints] > 0} {
  global_route -start_incremental -allow_congestion
  foreach name $endpoints {
    set hold0 [get_property [get_pins $name] slack_min]
    set setup0 [get_property [get_pins $name] slack_max]
    insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list [get_pins $name]] \
      -buffer_name eco1_hold -net_name eco1_hold_net
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set chosen [lindex $cells 0]
    foreach cell $cells {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      if {[get_property [get_pins $name] slack_max] < min($setup0, $setup_floor)} {
        break
      }
      set chosen $cell
      if {[get_property [get_pins $name] slack_min] >= $target} {
        break
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $chosen]
    puts [format "eco: hold %s %s at %s (hold %.1f to %.1f, setup %.1f to %.1f)" \
      [$inst getName] $chosen $name $hold0 [get_property [get_pins $name] slack_min] \
      $setup0 [get_property [get_pins $name] slack_max]]
    lappend inserted $inst
  }

  # only the delay cells move
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $inserted $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  legalise
  check_placement -verbose
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  global_connect
  global_route -end_incremental -allow_congestion
}

# the nets of the delay cells, routed by eco.py
set ::eco_hold_nets {}
foreach inst $inserted {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend ::eco_hold_nets [[$iterm getNet] getName]
    }
  }
}
puts "eco: [llength $inserted] delay cells for hold"
