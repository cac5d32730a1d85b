# ============================================================================
# handoff_timing.tcl : one level timed from its hand-off views
# ============================================================================

# Environment: LEVEL, MODE, CORNER, LIBS, NETLIST, SPEF, SDC_FILE.
foreach name {NETLIST SPEF SDC_FILE} {
  if {![file exists $::env($name)]} {
    puts "handoff-timing: $name $::env($name) does not exist"
    exit 1
  }
}

# ---------------------------------------------------------------- design
suppress_msg 1212
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_spef $::env(SPEF)

# ---------------------------------------------------------------- constraints
puts "CONSTRAINTS BEGIN $::env(SDC_FILE)"
read_sdc $::env(SDC_FILE)
puts "CONSTRAINTS END"

# Sign-off's timer settings, which SDC has no command for.
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ---------------------------------------------------------------- figures
set setup [worst_slack -max]
set hold  [worst_slack -min]
puts "handoff-timing: $::env(LEVEL) $::env(MODE) $::env(CORNER) setup [format %.3f $setup] ps hold [format %.3f $hold] ps"
report_checks -path_delay max -group_path_count 3 -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
