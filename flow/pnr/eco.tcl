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

# The parasitics are read before the constraints, as sign-off reads them,
# so that the port budgets count from the register that sign-off takes as
# the mean clock reference: read before the parasitics, the top's reference
# in top-route-10 was another register, and scan_out[23] read 49.4 ps here
# against 37.5 ps in sign-off.
suppress_message STA 1652
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/eco.spef
}
read_constraints
set_dont_use_list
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

# ---------------------------------------------------------------- slew swaps
# The repair above works on setup only. A pin within 3% of the library's
# 320 ps slew limit at the slow corner, or a register clock pin over 62 ps
# there (sign-off's clock limit is 60 ps at TT; the worst clock pins of
# lane-route-3 read 69.2 ps at SS for 63.9 ps at TT), gets its driver swapped
# to the next faster threshold flavour: a stronger output of the same
# outline. A swap stays only if no register that it touches loses setup or
# hold slack below the smaller of its slack before and the margin; a
# clock buffer's swap moves its registers' clock edge, so their data pins
# and outputs are read, and a logic swap is judged at the driver's input and
# output pins.
set slew_limit 320.0
set slew_target [expr {$slew_limit * 0.97}]
set clock_slew_target 62.0
set setup_floor 10.0
set hold_floor $::env(HOLD_MARGIN)
set dont_use [string trim [read [open $::env(DONT_USE_FILE)]]]

proc faster_master {master dont_use} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base vt]} {
    return ""
  }
  set next [dict get {R L L SL} $vt]
  set name ${base}_ASAP7_75t_$next
  if {[lsearch -exact $dont_use $name] >= 0} {
    return ""
  }
  set faster [[ord::get_db] findMaster $name]
  if {$faster eq "NULL"} {
    return ""
  }
  return $faster
}

proc worst_slacks {pins} {
  set setup 1e9
  set hold 1e9
  foreach pin $pins {
    set s [get_property $pin slack_max]
    set h [get_property $pin slack_min]
    if {$s ne "" && $s < $setup} { set setup $s }
    if {$h ne "" && $h < $hold} { set hold $h }
  }
  return [list $setup $hold]
}

proc sta_pin {inst mterm} {
  set pin [get_pins -quiet $inst/$mterm]
  if {[llength $pin] != 1} {
    error "eco: pin $inst/$mterm not found by the timer"
  }
  return $pin
}

# the pins whose slack a swap of this driver can change
proc judged_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend pins [sta_pin [$inst getName] [[$iterm getMTerm] getName]]
    foreach load [$net getITerms] {
      set li [$load getInst]
      if {$li eq $inst || ![$load isInputSignal]} {
        continue
      }
      set lname [$li getName]
      set mterm [[$load getMTerm] getName]
      if {$mterm eq "CLK"} {
        foreach other [$li getITerms] {
          set o [[$other getMTerm] getName]
          if {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL" && $o ne "CLK"} {
            lappend pins [sta_pin $lname $o]
          }
        }
      } else {
        lappend pins [sta_pin $lname $mterm]
      }
    }
  }
  return $pins
}

proc slew_targets {slew_target clock_slew_target} {
  set drivers [dict create]
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    set clock [expr {[get_property $pin is_register_clock]}]
    if {$slew <= ($clock ? $clock_slew_target : $slew_target)} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL"} {
      error "eco: no net found for [get_full_name $pin]"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set name [[$iterm getInst] getName]
        if {![dict exists $drivers $name] || [dict get $drivers $name] < $slew} {
          dict set drivers $name $slew
        }
      }
    }
  }
  return $drivers
}

set slew_swaps 0
set slew_kept 0
for {set round 1} {$round <= 2} {incr round} {
  set targets [slew_targets $slew_target $clock_slew_target]
  puts "eco: slew round $round, [dict size $targets] drivers over the targets"
  foreach name [lsort [dict keys $targets]] {
    set inst [$block findInst $name]
    set before [$inst getMaster]
    set faster [faster_master $before $dont_use]
    if {$faster eq ""} {
      puts "eco: slew $name ([$before getName]) has no faster flavour"
      continue
    }
    # Flops and clock buffers stay LVT or RVT (specification, cell list).
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock && [string match "*_SL" [$faster getName]]} {
      puts "eco: slew $name ([$before getName]) drives a clock and stays LVT"
      continue
    }
    set pins [judged_pins $inst]
    lassign [worst_slacks $pins] setup0 hold0
    $inst swapMaster $faster
    lassign [worst_slacks $pins] setup1 hold1
    if {$setup1 < min($setup0, $setup_floor) || $hold1 < min($hold0, $hold_floor)} {
      $inst swapMaster $before
      puts [format "eco: slew %s kept as %s (setup %.1f to %.1f, hold %.1f to %.1f)" \
        $name [$before getName] $setup0 $setup1 $hold0 $hold1]
      incr slew_kept
      continue
    }
    puts [format "eco: slew %s %s -> %s (%.1f ps; setup %.1f to %.1f, hold %.1f to %.1f)" \
      $name [$before getName] [$faster getName] [dict get $targets $name] $setup0 $setup1 $hold0 $hold1]
    incr slew_swaps
  }
}
puts "eco: $slew_swaps slew swaps, $slew_kept refused"
report_to eco_slew.rpt {
  report_check_types -max_slew -violators
}

# ---------------------------------------------------------------- hold swaps
# Hold is repaired on estimated wires after the tree and at global route;
# the detailed route can still take an endpoint a few ps below zero at the
# fast corner (top-route-3: -2.5 ps at a ROB bank's write enable, wen_in,
# read alike here and by sign-off). A delay cell there would need the
# router again, and a trial of that on the routed top started the whole
# detailed route over. Instead, the cells of each path under hold_target ps
# are swapped to the next slower threshold flavour (SLVT to LVT, LVT to
# RVT), the data path's own cells from the endpoint back to the launching
# register, until the endpoint reaches the target. A swap stays only if the
# endpoint gains and no pin that the cell drives or clocks loses setup
# slack below the smaller of its slack before and setup_floor.
# ECO_HOLD_TARGET raises the target at a level whose hold is read lower
# elsewhere: top-route-5 ended at +5.5 ps of hold here and in its sign-off,
# while the flat timing of the top with its lanes read -5.4 ps in shift at
# FF, so the top asks 15 ps.
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET)] && $::env(ECO_HOLD_TARGET) ne "" \
  ? double($::env(ECO_HOLD_TARGET)) : 5.0}]

proc slower_master {master} {
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [$master getName] -> base vt]} {
    return ""
  }
  set slower [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get {L R SL L} $vt]]
  if {$slower eq "NULL"} {
    return ""
  }
  return $slower
}

proc hold_paths {target} {
  return [find_timing_paths -path_delay min -slack_max $target \
    -group_path_count 1000 -endpoint_path_count 1]
}

# an endpoint's hold slack, looked up afresh since a swap renews pins
proc end_hold {name is_pin} {
  set object [expr {$is_pin ? [get_pins $name] : [get_ports $name]}]
  return [get_property $object slack_min]
}

set hold_swaps 0
set hold_left {}
for {set round 1} {$round <= 3} {incr round} {
  set paths [hold_paths $hold_target]
  puts "eco: hold round $round, [llength $paths] endpoints under $hold_target ps"
  if {[llength $paths] == 0} {
    break
  }
  # The timer's paths go stale once a cell is swapped, so the endpoints
  # and their cells are read out first.
  set work {}
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_cells -quiet -of_objects $pin] eq ""} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst ne "NULL" && [lsearch -exact $cells $inst] < 0} {
        set cells [linsert $cells 0 $inst]
      }
    }
    lappend work [list [get_full_name $endpoint] \
      [expr {[llength [get_pins -quiet [get_full_name $endpoint]]] == 1}] $cells]
  }
  set hold_left {}
  set changed 0
  foreach item $work {
    lassign $item end_name is_pin cells
    foreach inst $cells {
      set hold0 [end_hold $end_name $is_pin]
      if {$hold0 >= $hold_target} {
        break
      }
      set cell [$inst getName]
      set before [$inst getMaster]
      set slower [slower_master $before]
      if {$slower eq ""} {
        continue
      }
      set pins [judged_pins $inst]
      lassign [worst_slacks $pins] setup0
      $inst swapMaster $slower
      set hold1 [end_hold $end_name $is_pin]
      lassign [worst_slacks $pins] setup1
      if {$hold1 <= $hold0 || $setup1 < min($setup0, $setup_floor)} {
        $inst swapMaster $before
        continue
      }
      puts [format "eco: hold %s %s -> %s at %s (hold %.1f to %.1f, setup %.1f to %.1f)" \
        $cell [$before getName] [$slower getName] $end_name $hold0 $hold1 $setup0 $setup1]
      incr hold_swaps
      incr changed
    }
    set hold_end [end_hold $end_name $is_pin]
    if {$hold_end < $hold_target} {
      lappend hold_left [format "%s %.1f" $end_name $hold_end]
    }
  }
  if {$changed == 0} {
    break
  }
}
puts "eco: $hold_swaps hold swaps, [llength $hold_left] endpoints left under $hold_target ps"
foreach entry $hold_left {
  puts "eco: hold left $entry"
}

# ---------------------------------------------------------------- output port swaps
# Flat timing counts the top's port budgets from an earlier clock reference
# than the top does (flat_offset.tcl), so a path into a core_clk output port
# shows less setup slack flat than here, by the offset at SS (specification
# 9.5; top-route-10: scan_out[23] at +37.5 ps here and +0.5 ps flat). At a
# level with lanes, each such path under setup_floor plus the offset gets
# the cells of its data path swapped to the next faster threshold flavour,
# from the port back to the launching register, until it reaches its target.
# A swap stays only if the port gains and no pin that the cell drives or
# clocks loses hold below the smaller of its slack before and hold_floor,
# or setup below the smaller of its slack before and setup_floor. Registers
# keep their flavour (specification, cell list).
if {[info exists ::env(LANE_SLOW_CLOCK_FILE)] && $::env(LANE_SLOW_CLOCK_FILE) ne ""} {
  source flow/pnr/flat_offset.tcl
  set flat [flat_clock_offset slow $::env(LANE_SLOW_CLOCK_FILE)]
  set port_target [expr {$setup_floor + [dict get $flat offset]}]
  puts [format "eco: core_clk at SS: top mean %.1f ps over %d registers, reference %.1f ps, flat mean %.1f ps over %d registers" \
    [dict get $flat top_mean] [dict get $flat top_count] [dict get $flat top_reference] [dict get $flat flat_mean] [dict get $flat count]]
  set work {}
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -slack_max $port_target \
                  -group_path_count 2000 -endpoint_path_count 1] {
    if {[get_full_name [get_property $path endpoint_clock]] ne "core_clk"} continue
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_cells -quiet -of_objects $pin] eq ""} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && ![[$inst getMaster] isSequential] \
            && [lsearch -exact $cells $inst] < 0} {
        set cells [linsert $cells 0 $inst]
      }
    }
    lappend work [list [get_full_name [get_property $path endpoint]] $cells]
  }
  puts [format "eco: %d core_clk output ports under their setup target of %.1f ps" [llength $work] $port_target]
  set port_swaps 0
  set port_left {}
  foreach item $work {
    lassign $item port_name cells
    foreach inst $cells {
      set setup0 [get_property [get_ports $port_name] slack_max]
      if {$setup0 >= $port_target} {
        break
      }
      set before [$inst getMaster]
      set faster [faster_master $before $dont_use]
      if {$faster eq ""} {
        continue
      }
      set pins [judged_pins $inst]
      lassign [worst_slacks $pins] pin_setup0 pin_hold0
      $inst swapMaster $faster
      set setup1 [get_property [get_ports $port_name] slack_max]
      lassign [worst_slacks $pins] pin_setup1 pin_hold1
      if {$setup1 <= $setup0 || $pin_hold1 < min($pin_hold0, $hold_floor) \
            || $pin_setup1 < min($pin_setup0, $setup_floor)} {
        $inst swapMaster $before
        continue
      }
      puts [format "eco: port %s %s -> %s at %s (setup %.1f to %.1f, hold %.1f to %.1f)" \
        [$inst getName] [$before getName] [$faster getName] $port_name $setup0 $setup1 $pin_hold0 $pin_hold1]
      incr port_swaps
    }
    set setup_end [get_property [get_ports $port_name] slack_max]
    if {$setup_end < $port_target} {
      lappend port_left [format "%s %.1f" $port_name $setup_end]
    }
  }
  puts "eco: $port_swaps output port swaps, [llength $port_left] ports left under [format %.1f $port_target] ps"
  foreach entry $port_left {
    puts "eco: port left $entry"
  }
}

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
