# ============================================================================
# place_fault.tcl : stage checks on a deliberately broken lane
# ============================================================================

source flow/pnr/load.tcl
load_stage $::env(PREVIOUS_ODB)
read_constraints
set block [ord::get_db_block]

switch $::env(FAULT) {
  endpoint {
    # a port flop loses its data input
    set flop [$block findInst u_result.res_valid]
    if {$flop eq "NULL"} {
      foreach flop [$block getInsts] {
        if {[string match SDFH* [[$flop getMaster] getName]]} break
      }
    }
    [$flop findITerm D] disconnect
    check_constrained
  }
  macro {
    # two node banks on one spot
    set banks {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend banks $inst
      }
    }
    set target [[lindex $banks 1] getBBox]
    [lindex $banks 0] setPlacementStatus PLACED
    [lindex $banks 0] setLocation [$target xMin] [$target yMin]
    [lindex $banks 0] setPlacementStatus FIRM
    check_macros
  }
  supply {
    # one cell off its supply, with no rule left to connect it again
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} break
    }
    [$inst findITerm VDD] disconnect
    clear_global_connect
    check_supplies 0
  }
  constraint {
    # the constraints were read above from a copy with an unmatched name
  }
}
