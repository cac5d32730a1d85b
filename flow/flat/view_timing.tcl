# ============================================================================
# view_timing.tcl : top timed with the lanes' Liberty views
# ============================================================================

foreach name {TOP_NETLIST TOP_SPEF SDC_FILE} {
  if {![file exists $::env($name)]} {
    puts "view: $name $::env($name) does not exist"
    exit 1
  }
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design jpb
read_spef $::env(TOP_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

source flow/flat/boundary.tcl
boundary_slacks view $::env(BOUNDARY)
puts "view: boundary slacks written to $::env(BOUNDARY)"
