# ============================================================================
# global_route.tcl : global route and repair on routed estimates
# ============================================================================

set ::clock_tree_built 1
source flow/pnr/load.tcl
load_stage $::env(PREVIOUS_ODB) BOTH
read_constraints
set_dont_use_list

# ---------------------------------------------------------------- route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
report_to global_route.rpt {
  global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $::env(REPORTS)/global_route_congestion.rpt
}
estimate_parasitics -global_routing
report_to global_route_before.rpt {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# ---------------------------------------------------------------- repair
# Repair works on the parasitics of the first route, and the design is
# routed again afterwards. Routed wires come out a little longer than the
# global guides, so slew and capacitance are repaired with a margin. At the
# top the electrical repair on routed parasitics ran over half an hour
# without finishing, so there it rests on the repair after the clock tree.
if {$::env(ROUTE_REPAIR_DESIGN)} {
  repair_design -slew_margin 10 -cap_margin 10
}
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}[hold_repair_args]

# ---------------------------------------------------------------- slew sizing
# Without the electrical repair, a repeater of the placement stage can end
# over the slew limit on its routed wire: in top-route-9 wire4333 (BUFx3)
# gave _16213_/A 336 ps at sign-off against 320 ps (358 ps here). A signal
# buffer with a load pin over ROUTE_SLEW_TARGET ps with global-route
# parasitics at SS takes the buffer two sizes up in its own flavour.
if {[info exists ::env(ROUTE_SLEW_TARGET)] && $::env(ROUTE_SLEW_TARGET) ne ""} {
  estimate_parasitics -global_routing
  set sizes {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f}
  set sized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_([A-Z]+)$} $master -> size flavour]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || [$out getSigType] ne "SIGNAL"} {
      continue
    }
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets [$out getName]] -filter "direction==input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    set index [lsearch $sizes $size]
    if {$worst <= $::env(ROUTE_SLEW_TARGET) || $index < 0} {
      continue
    }
    set bigger [lindex $sizes [expr {min($index + 2, [llength $sizes] - 1)}]]_ASAP7_75t_$flavour
    replace_cell [$inst getName] $bigger
    puts "route: slew [$inst getName] $master -> $bigger ([format %.1f $worst] ps)"
    incr sized
  }
  puts "route: $sized buffers sized up for slew over $::env(ROUTE_SLEW_TARGET) ps"
}

legalise
check_placement -verbose
global_connect
report_to global_route_final.rpt {
  global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $::env(REPORTS)/global_route_congestion_final.rpt
}
estimate_parasitics -global_routing

report_to global_route_timing.rpt {
  report_clock_skew
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout capacitance slew} -digits 1
  report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1
  report_design_area
}
check_constrained
write_stage $::env(STAGE_ODB)
