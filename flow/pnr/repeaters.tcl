# ============================================================================
# repeaters.tcl : port buffers at their ports and repeaters on long wires
# ============================================================================
# At the top the placer drew the port buffers of the scan ports from the
# south-west corner to the lanes' pins in the channel, 126 um away, and left
# the wire from each port to its buffer bare: 51 pins broke the slew limit
# after routing and the scan-port paths missed setup by 113 ps
# (top-route-1). Each port buffer goes back to its port here, and the
# electrical repair then puts a repeater at least every MAX_WIRE_LENGTH um,
# with a margin on slew and capacitance for the routes around the lanes,
# which come out longer than placement's estimate (a 34 fF wire into a
# lane's scan_in pin after repeaters every 60 um).

source flow/pnr/load.tcl
load_stage $::env(PREVIOUS_ODB)
read_constraints
set_dont_use_list
set block [ord::get_db_block]

# ---------------------------------------------------------------- port buffers
# A port buffer is a buffer whose input (for an input port) or output (for
# an output port) net joins a port and nothing else.
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set terms [$net getITerms]
  if {[llength $terms] != 1} {
    continue
  }
  set inst [[lindex $terms 0] getInst]
  set master [[$inst getMaster] getName]
  if {![string match "BUF*" $master] || [$inst isFixed]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "place: $moved port buffers moved to their ports"
legalise

# ---------------------------------------------------------------- repeaters
estimate_parasitics -placement
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -slew_margin $::env(REPEATER_MARGIN) \
  -cap_margin $::env(REPEATER_MARGIN)
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]
legalise

# ---------------------------------------------------------------- detours
# Above a lane the top routes north-south only (M7), so a wire whose ends
# sit on either side of a lane, both within the lane's rows, is routed
# round it through the spine, while the repair above spaced its repeaters
# along the straight line. In top-route-2 ten such hops of 113 to 123 um,
# from the channel between the south lanes to the east band's south
# (core_rst_n, scan_in[24], the ingress count to the register block), broke
# the slew limit at up to 385 ps. Each such two-pin wire is led through the
# nearest corridor between the lanes' rows by a chain of buffers.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "jpb_lane"} {
    set box [$inst getBBox]
    lappend lanes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# free east-west corridors: the gaps between rows of lanes
set corridors {}
foreach a $lanes {
  foreach b $lanes {
    set gap_low [lindex $a 3]
    set gap_high [lindex $b 1]
    if {$gap_high > $gap_low} {
      set blocked 0
      foreach c $lanes {
        if {[lindex $c 1] < $gap_high && [lindex $c 3] > $gap_low} {
          set blocked 1
        }
      }
      if {!$blocked} {
        lappend corridors [expr {($gap_low + $gap_high) / 2}]
      }
    }
  }
}
set corridors [lsort -unique -integer $corridors]
if {[llength $lanes] > 0 && [llength $corridors] == 0} {
  error "detour: no corridor between the lanes' rows"
}

proc crosses_lane {lanes y x0 x1} {
  set lo [expr {min($x0, $x1)}]
  set hi [expr {max($x0, $x1)}]
  foreach lane $lanes {
    lassign $lane lx0 ly0 lx1 ly1
    if {$y > $ly0 && $y < $ly1 && $lo < $lx0 && $hi > $lx1} {
      return 1
    }
  }
  return 0
}

set detours {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set terms [$net getITerms]
  if {[llength $terms] != 2} {
    continue
  }
  set driver ""
  set load ""
  foreach term $terms {
    if {[$term isOutputSignal]} {
      set driver $term
    } elseif {[$term isInputSignal]} {
      set load $term
    }
  }
  if {$driver eq "" || $load eq ""} {
    continue
  }
  lassign [$driver getAvgXY] ok px py
  lassign [$load getAvgXY] ok qx qy
  if {![crosses_lane $lanes $py $px $qx] || ![crosses_lane $lanes $qy $px $qx]} {
    continue
  }
  set best ""
  foreach y $corridors {
    set cost [expr {abs($py - $y) + abs($qy - $y)}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $y $cost]
    }
  }
  lappend detours [list $net $load [lindex $best 0] $px $py $qx $qy]
}
# The nets are named apart from the buffers: in top-route-3 a buffer and
# its net of one name left 74 nets partly annotated in sign-off's SPEF.
# Along the three legs (up to the corridor, along it, down to the load)
# the buffers stand at equal steps of at most DETOUR_STEP um, inserted from
# the load back to the driver. A trial at the 45 um of the repair above gave
# five buffers a detour at 66 ps each, while an unbuffered detour of about
# 200 um (35 fF) had passed setup in top-route-2 and only broke the slew
# limit.
proc leg_points {px py qx qy y step} {
  set legs [list [list $px $py $px $y] [list $px $y $qx $y] [list $qx $y $qx $qy]]
  set total 0
  foreach leg $legs {
    lassign $leg x0 y0 x1 y1
    set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set count [expr {int(ceil(double($total) / $step))}]
  set points {}
  for {set k [expr {$count - 1}]} {$k >= 1} {incr k -1} {
    set at [expr {double($total) * $k / $count}]
    foreach leg $legs {
      lassign $leg x0 y0 x1 y1
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$at <= $length} {
        set f [expr {$length > 0 ? $at / $length : 0.0}]
        lappend points [list [expr {$x0 + ($x1 - $x0) * $f}] [expr {$y0 + ($y1 - $y0) * $f}]]
        break
      }
      set at [expr {$at - $length}]
    }
  }
  return $points
}

set micron [$block getDbUnitsPerMicron]
set step [expr {$::env(DETOUR_STEP) * $micron}]
set index 0
set added 0
foreach detour $detours {
  lassign $detour net load y px py qx qy
  set next [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
  if {[llength $next] != 1} {
    error "detour: load pin of [$net getName] not found by the timer"
  }
  set part 0
  foreach point [leg_points $px $py $qx $qy $y $step] {
    lassign $point x y1
    set buffer [insert_buffer -buffer_cell $::env(DETOUR_BUFFER) -load_pins $next \
      -location [list [expr {$x / $micron}] [expr {$y1 / $micron}]] \
      -buffer_name detour${index}_$part -net_name detour${index}_${part}_net]
    set name [get_full_name $buffer]
    set next [get_pins -quiet $name/A]
    if {[llength $next] != 1} {
      error "detour: input of the buffer $name not found"
    }
    incr part
  }
  puts [format "detour: %s by the corridor at y %.1f um, %d buffers" [$net getName] \
    [expr {double($y) / $micron}] $part]
  incr added $part
  incr index
}
puts "detour: $index wires led through the spine with $added buffers"
legalise
check_placement -verbose
global_connect

report_to repeaters.rpt {
  report_worst_slack -max
  report_tns
  report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

write_stage $::env(STAGE_ODB)
