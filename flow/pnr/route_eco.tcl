# ============================================================================
# route_eco.tcl : reroute the nets of the router's last violations
# ============================================================================

source flow/pnr/load.tcl
load_stage $::env(PREVIOUS_ODB)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# ---------------------------------------------------------------- nets
# The nets named by the detailed router's report lose their wires and are
# routed again from fresh guides; every other wire stays.
set report [open $::env(REPORTS)/detail_route_drc.rpt]
set names {}
foreach line [split [read $report] "\n"] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    if {$name ni $names} {
      lappend names $name
    }
  }
}
close $report
puts "eco: [llength $names] nets named by the router's violations: $names"

if {[llength $names] > 0} {
  global_route -start_incremental
  foreach name $names {
    # The report escapes bus brackets as the database may or may not.
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
      error "eco: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS)/route_eco_drc.rpt -droute_end_iter 64 -verbose 1
  puts "eco: [detailed_route_num_drvs] violations after rerouting"
}
write_stage $::env(STAGE_ODB)
