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
check_placement -verbose
global_connect

report_to repeaters.rpt {
  report_worst_slack -max
  report_tns
  report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

write_stage $::env(STAGE_ODB)
