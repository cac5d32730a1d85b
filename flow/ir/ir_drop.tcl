# ============================================================================
# ir_drop.tcl : static IR drop of a routed level, own estimate
# ============================================================================

# Environment: LEVEL_ODB, LIBS (typical corner), SDC_FILE, SPEF, MACRO_POWER
# (master and milliwatts, pairs), SOURCE_TYPE (FULL or BUMPS).
# Cell power comes from a global activity of 0.1 with the clocks at their
# own rate, so the figure is an estimate.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(LEVEL_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
suppress_message STA 1652
read_spef $::env(SPEF)

# ---------------------------------------------------------------- power
set_power_activity -global -activity 0.1 -duty 0.5
set block [ord::get_db_block]
foreach {master milliwatts} $::env(MACRO_POWER) {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts * 1e-3}]
    }
  }
}
report_power

# ---------------------------------------------------------------- drop
# A partition is fed over its top straps, which are its pins.
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type $::env(SOURCE_TYPE) -corner default
}
