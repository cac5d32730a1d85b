# ============================================================================
# route_trial.tcl : one-buffer routing trial on a routed level
# ============================================================================

source flow/pnr/load.tcl
load_stage $::env(PREVIOUS_ODB)
set block [ord::get_db_block]
set reports $::env(REPORTS)/$::env(TRIAL_NAME)
file mkdir $reports

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# ---------------------------------------------------------------- wires before
write_def $reports/trial_before.def

# ---------------------------------------------------------------- one buffer
# The buffer goes in front of one register pin of the register port, which
# lies in the east band at the top, clear of the clock tree.
remove_fillers
set loads [get_pins $::env(TRIAL_PIN)]
puts "trial: buffer in front of $::env(TRIAL_PIN) on net [get_full_name [get_nets -of_objects $loads]]"

set start [clock seconds]
global_route -start_incremental -allow_congestion
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads \
  -buffer_name eco_trial -net_name eco_trial_net
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_trial* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -allow_congestion
puts "trial: global route [expr {[clock seconds] - $start}] s"

# ---------------------------------------------------------------- guides
# The router takes up every net that has guides. With TRIAL_TOUCHED_ONLY,
# only the buffer's two nets keep theirs, and lose their old wires.
set touched {}
foreach inst [$block getInsts] {
  if {[string match eco_trial* [$inst getName]]} {
    set buffer $inst
  }
}
puts "trial: buffer [$buffer getName] at [$buffer getLocation]"
foreach iterm [$buffer getITerms] {
  if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
    lappend touched [$iterm getNet]
  }
}
if {$::env(TRIAL_TOUCHED_ONLY)} {
  set cleared 0
  foreach net [$block getNets] {
    if {[lsearch -exact $touched $net] >= 0} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      continue
    }
    if {[llength [$net getGuides]] > 0} {
      $net clearGuides
      incr cleared
    }
  }
  puts "trial: guides cleared on $cleared nets, [llength $touched] nets keep theirs"
}

# ---------------------------------------------------------------- detailed route
set start [clock seconds]
detailed_route -output_drc $reports/trial_drc.rpt -droute_end_iter $::env(TRIAL_ITERATIONS) -verbose 1
puts "trial: detailed route [expr {[clock seconds] - $start}] s, [detailed_route_num_drvs] violations"

write_def $reports/trial_after.def
write_stage $::env(STAGE_ODB)
