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
