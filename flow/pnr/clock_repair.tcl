# ============================================================================
# clock_repair.tcl : setup and hold repair on the built tree
# ============================================================================

# Port budgets count from the mean arrival at the port registers, which is
# known only once the tree is built, so the constraints are read afresh.
set ::clock_tree_built 1
source flow/pnr/load.tcl
load_stage $::env(PREVIOUS_ODB) BOTH
read_constraints
set_dont_use_list
estimate_parasitics -placement

report_to clock_repair_before.rpt {
  report_clock_skew
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# ---------------------------------------------------------------- port registers
# Sign-off holds each register on a port path within 5% of the period
# (62.5 ps) of its clock's mean arrival at every corner. The builder grows
# its levels from the middle of the die, and the leaves of the east band
# hang on level nets that reach back over the lanes: with placement
# parasitics at SS they come 80 to 130 ps after the mean. In top-route-8,
# u_egress.result_sent, the one port register on that part of the tree,
# was 93.8 ps after the mean at SS. With CLOCK_PORT_SKEW set, a register
# that has a timed path from an input port or to an output port, and whose
# arrival (as sign-off's helper gives it, midway between early and late)
# is more than CLOCK_PORT_SKEW ps from its clock's mean at either corner,
# gets a copy of its leaf buffer beside it. The nets of the same tree (same
# root, through buffers alone) that lie above the leaf, the leaf's own
# input among them, are ranked by the arrival at their driver plus the
# leaf buffer's delay and 0.3 ps per um from that driver to the register;
# the copy's input is tried on the best CLOCK_PORT_TRIES of them, each
# timed with fresh placement parasitics, and the net that brings the
# register nearest the mean (worst of the two corners, with the means
# taken before the move) is kept, and the copy is removed when no net does
# better than the leaf. The offsets of all port registers are then reported
# again.
proc tree_chain {net} {
  # the root net above the chain of buffers that ends at this net, and the
  # number of buffers in the chain
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
      return [list [$net getName] $depth]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list [$net getName] $depth]
}

proc port_offsets {clock port_insts} {
  # {offset_ps instance clock_pin}: the largest offset of each port register from
  # the clock's mean over the corners
  lassign [::clock_arrival::measure $clock] name pins means
  set rows {}
  dict for {pin corners} $pins {
    set inst [sta::get_full_name [$pin instance]]
    if {![dict exists $port_insts $inst]} {
      continue
    }
    set worst 0.0
    dict for {corner time} $corners {
      set off [expr {($time - [dict get $means $corner]) * 1e12}]
      if {abs($off) > abs($worst)} {
        set worst $off
      }
    }
    lappend rows [list $worst $inst $pin]
  }
  return $rows
}

proc pin_arrival {iterm} {
  # late rising arrival at a pin of the database, in ps
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

proc register_offset {clock pin means} {
  # the offset of one register from the given means, worst of the corners
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set worst 0.0
  dict for {corner time} [dict get $times $clock] {
    set off [expr {($time - [dict get $means $corner]) * 1e12}]
    if {abs($off) > abs($worst)} {
      set worst $off
    }
  }
  return $worst
}

proc worst_port_offset {clock port_insts} {
  set worst 0.0
  foreach row [port_offsets $clock $port_insts] {
    set worst [expr {max($worst, abs([lindex $row 0]))}]
  }
  return $worst
}

if {[info exists ::env(CLOCK_PORT_SKEW)] && $::env(CLOCK_PORT_SKEW) ne ""} {
  set block [ord::get_db_block]
  set limit $::env(CLOCK_PORT_SKEW)
  # registers at the end of a timed path from an input port or at the
  # start of one to an output port (a path's pins run from its end back to
  # its clock source); a register on a false path alone is no port register
  set clock_pins [dict create]
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      dict for {pin corners} [lindex [::clock_arrival::measure [get_name $clock]] 1] {
        dict set clock_pins [get_full_name $pin] 1
      }
    }
  }
  set port_regs [dict create]
  foreach {how ports} [list -from [all_inputs -no_clocks] -to [all_outputs]] {
    foreach path_end [find_timing_paths $how $ports -path_delay max \
                        -group_path_count 100000 -endpoint_path_count 1] {
      if {[$path_end is_unconstrained]} {
        continue
      }
      set pins [[$path_end path] pins]
      if {$how eq "-from"} {
        set end [lindex $pins 0]
        if {![$end is_top_level_port]} {
          dict set port_regs [get_full_name [$end instance]] 1
        }
        continue
      }
      foreach pin $pins {
        if {[dict exists $clock_pins [get_full_name $pin]]} {
          dict set port_regs [get_full_name [$pin instance]] 1
          break
        }
      }
    }
  }
  puts "clock repair: [dict size $port_regs] registers on port paths"
  set copies 0
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    if {[$clock is_virtual]} {
      continue
    }
    set before [worst_port_offset $clock_name $port_regs]
    set rows {}
    foreach row [port_offsets $clock_name $port_regs] {
      lappend rows [list [expr {abs([lindex $row 0])}] {*}$row]
    }
    foreach row [lsort -real -decreasing -index 0 $rows] {
      lassign $row size offset name pin
      if {$size <= $limit} {
        break
      }
      set term [sta::sta_to_db_pin $pin]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        continue
      }
      set inst [$term getInst]
      set leaf_net [$term getNet]
      set leaf ""
      foreach iterm [$leaf_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set leaf [$iterm getInst]
        }
      }
      if {$leaf eq "" || ![string match "BUF*" [[$leaf getMaster] getName]]} {
        puts "clock repair: $name ([format %+.1f $offset] ps) has no leaf buffer to copy"
        continue
      }
      lassign [tree_chain $leaf_net] root depth
      set means [lindex [::clock_arrival::measure $clock_name] 2]
      set start [expr {abs([register_offset $clock_name $pin $means])}]
      set slow [lindex [dict keys $means] 0]
      set slow_mean [expr {[dict get $means $slow] * 1e12}]
      set stage [expr {[pin_arrival [$leaf findITerm Y]] - [pin_arrival [$leaf findITerm A]]}]
      lassign [$inst getLocation] x y
      set micron [$block getDbUnitsPerMicron]
      set ranked {}
      foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || $net eq $leaf_net} {
          continue
        }
        lassign [tree_chain $net] net_root net_depth
        if {$net_root ne $root || $net_depth >= $depth} {
          continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver $iterm
          }
        }
        if {$driver eq ""} {
          continue
        }
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {double(abs($dx - $x) + abs($dy - $y)) / $micron}]
        set estimate [expr {[pin_arrival $driver] + $stage + 0.3 * $distance}]
        lappend ranked [list [expr {abs($estimate - $slow_mean)}] [$net getName] $net]
      }
      set candidates {}
      foreach entry [lrange [lsort -real -index 0 [lsort -index 1 $ranked]] 0 [expr {$::env(CLOCK_PORT_TRIES) - 1}]] {
        lappend candidates [lindex $entry 2]
      }
      set copy [odb::dbInst_create $block [$leaf getMaster] "[$leaf getName]_port$copies"]
      set copy_net [odb::dbNet_create $block "[$leaf_net getName]_port$copies"]
      $copy_net setSigType CLOCK
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      [$copy findITerm Y] connect $copy_net
      $term disconnect
      $term connect $copy_net
      set best ""
      set best_worst $start
      foreach net $candidates {
        set input [$copy findITerm A]
        if {[$input getNet] ne "NULL"} {
          $input disconnect
        }
        $input connect $net
        estimate_parasitics -placement
        set worst [expr {abs([register_offset $clock_name $pin $means])}]
        if {$worst < $best_worst - 0.05} {
          set best $net
          set best_worst $worst
        }
      }
      [$copy findITerm A] disconnect
      if {$best eq ""} {
        $term disconnect
        $term connect $leaf_net
        odb::dbInst_destroy $copy
        odb::dbNet_destroy $copy_net
        estimate_parasitics -placement
        puts "clock repair: $clock_name $name [format %+.1f $offset] ps from the mean;\
          no net of its tree does better than its leaf ([llength $candidates] tried)"
        continue
      }
      [$copy findITerm A] connect $best
      estimate_parasitics -placement
      puts "clock repair: $clock_name $name [format %+.1f $offset] ps from the mean, now on\
        [$copy getName] driven from [$best getName], [format %.1f $best_worst] ps off\
        ([llength $candidates] nets tried)"
      incr copies
    }
    puts "clock repair: $clock_name port registers [format %.1f $before] ps from the mean at worst before,\
      [format %.1f [worst_port_offset $clock_name $port_regs]] ps after (limit $limit ps)"
  }
  puts "clock repair: [dict size $port_regs] port registers, $copies leaf buffer copies for port registers"
}

repair_design -slew_margin 10 -cap_margin 10
# Flops and clock buffers stay LVT or RVT (specification, cell list). The
# repair above put two SLVT buffers on long clock nets of top-route-3; any
# such buffer goes to its LVT twin, which has the same outline and pins.
set clock_swaps 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.*)_ASAP7_75t_SL$} [$master getName] -> base]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
      if {$twin eq "NULL"} {
        error "clock repair: no LVT twin of [$master getName]"
      }
      $inst swapMaster $twin
      incr clock_swaps
      break
    }
  }
}
puts "clock repair: $clock_swaps SLVT cells on clock nets taken to LVT"
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}[hold_repair_args]
legalise
check_placement -verbose
global_connect
estimate_parasitics -placement

report_to clock_repair.rpt {
  report_clock_skew
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_design_area
}
check_constrained
write_stage $::env(STAGE_ODB)
