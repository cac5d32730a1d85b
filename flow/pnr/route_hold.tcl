# ============================================================================
# route_hold.tcl : detailed route, then delay cells for hold
# ============================================================================

source flow/pnr/load.tcl
load_stage $::env(PREVIOUS_ODB) BOTH

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $::env(REPORTS)/detail_route_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1]
detailed_route {*}$route_args
puts "route: [detailed_route_num_drvs] violations after detailed route"

# ---------------------------------------------------------------- parasitics
set ::clock_tree_built 1
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(REPORTS)/route_hold.spef
write_spef $spef
read_constraints
set_dont_use_list
suppress_message STA 1652
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_to route_hold_before.rpt {
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay min -group_path_count 5 -digits 1
}

# ---------------------------------------------------------------- endpoints
# The routed clock wires took some endpoints well below their hold at
# global route (top-route-6: a scan connection from above +2.0 to -21.5 ps
# at FF), and a scan connection has no cell for the ECO's threshold swaps.
# Every endpoint under its target gets a delay cell in front of its pin.
set target      15.0
set setup_floor 10.0

# Flat timing counts the port budgets from an earlier clock reference than
# the top (flat_offset.tcl), so a path from a core_clk input port loses the
# difference in flat timing, and it aims that much higher at FF.
source flow/pnr/flat_offset.tcl
set flat [flat_clock_offset fast $::env(LANE_CLOCK_FILE)]
set port_offset [dict get $flat offset]
set port_target [expr {$target + $port_offset}]
puts [format "route: core_clk at FF: top mean %.1f ps over %d registers, reference %.1f ps, flat mean %.1f ps over %d registers" \
  [dict get $flat top_mean] [dict get $flat top_count] [dict get $flat top_reference] [dict get $flat flat_mean] [dict get $flat count]]
puts [format "route: hold target %.1f ps, %.1f ps from input ports" $target $port_target]
set cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Port paths are searched on their own, since thousands of register paths
# lie between the two targets.
set goals [dict create]
foreach path [find_timing_paths -path_delay min -slack_max $target \
                -group_path_count 2000 -endpoint_path_count 1] {
  dict set goals [get_full_name [get_property $path endpoint]] $target
}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay min \
                -slack_max $port_target -group_path_count 2000 -endpoint_path_count 1] {
  if {[get_full_name [get_property $path startpoint_clock]] ne "core_clk"} continue
  if {[get_property $path slack] < $port_target} {
    dict set goals [get_full_name [get_property $path endpoint]] $port_target
  }
}
set work {}
dict for {name goal} $goals {
  lappend work [list $name $goal]
}
puts "route: [llength $work] endpoints under their hold target"

# ---------------------------------------------------------------- delay cells
# The cell is sized up until the endpoint reaches its target or the next
# size would cost setup. The router's incremental mode marks every net that
# the new cells touch.
global_route -start_incremental -allow_congestion
set inserted [dict create]
foreach item $work {
  lassign $item name goal
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "route: hold endpoint $name is a port, left to the ECO"
    continue
  }
  set hold0 [get_property $pin slack_min]
  set setup0 [get_property $pin slack_max]
  insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list $pin] -buffer_name route_hold
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set chosen [lindex $cells 0]
  foreach cell $cells {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    if {[get_property [get_pins $name] slack_max] < min($setup0, $setup_floor)} {
      break
    }
    set chosen $cell
    if {[get_property [get_pins $name] slack_min] >= $goal} {
      break
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $chosen]
  puts [format "route: hold %s %s at %s (hold %.1f to %.1f, setup %.1f to %.1f)" \
    [$inst getName] $chosen $name $hold0 [get_property [get_pins $name] slack_min] \
    $setup0 [get_property [get_pins $name] slack_max]]
  dict set inserted [$inst getName] 1
}

# Only the new cells move.
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $inserted [$inst getName]]} {
    $inst setPlacementStatus FIRM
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
puts "route: [dict size $inserted] hold cells inserted"

# ---------------------------------------------------------------- route again
# The router still holds the design, so only the touched nets are routed
# again. Routed afresh in a new session, the same database came back with
# over 180,000 violations in the first pass.
detailed_route {*}$route_args
puts "route: [detailed_route_num_drvs] violations after the hold cells"

# Violations left here go on to sign-off's routing check, which fails on
# any of them.
write_stage $::env(STAGE_ODB)
