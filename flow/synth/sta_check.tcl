# ============================================================================
# sta_check.tcl : pre-placement timing of a synthesised netlist
# ============================================================================

set top     $::env(TOP)
set netlist $::env(NETLIST)
set sdc     $::env(SDC)
set lib_dir $::env(LIB_DIR)
set report  $::env(REPORT)

# ---------------------------------------------------------------- libraries
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# ---------------------------------------------------------------- design
read_verilog $netlist
link_design $top
read_sdc $sdc

# ---------------------------------------------------------------- reports
# No wire load: cell delays and pin loads only, ideal clocks.
set handle [open $report w]
foreach group {max min} {
  set slack [sta::format_time [sta::worst_slack_cmd $group] 1]
  set total [sta::format_time [sta::total_negative_slack_cmd $group] 1]
  puts $handle [format "%-6s worst slack %8s ps  total negative %10s ps" \
    [expr {$group eq "max" ? "setup" : "hold"}] $slack $total]
}
close $handle

report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
check_setup -verbose
puts [read [open $report]]
