# ============================================================================
# flat_timing.tcl : top and lanes timed flat from routed views
# ============================================================================

# Environment: MODE, CORNER (slow or fast), TOP_NETLIST, LANE_NETLIST,
# TOP_SPEF, LANE_SPEF, SDC_FILE, LIBS, REPORT.
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set sram_masters {fakeram7_128x64 fakeram7_256x32 fakeram_256x64}

foreach name {TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF SDC_FILE} {
  if {![file exists $::env($name)]} {
    puts "flat: $name $::env($name) does not exist"
    exit 1
  }
}

# ---------------------------------------------------------------- design
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design jpb

# ---------------------------------------------------------------- parasitics
read_spef $::env(TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(LANE_SPEF)
}

# ---------------------------------------------------------------- constraints
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The lanes' SRAMs carry the same 10% as in the lane's own constraints,
# since they have a typical view only.
foreach macro $sram_masters {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -early 1.10 -cell_check [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_check [get_lib_cells */$macro]
}

# ---------------------------------------------------------------- reports
set out [open $::env(REPORT) w]
proc figure {out text} {
  puts $out $text
  puts $text
}

set setup [worst_slack -max]
set hold  [worst_slack -min]
figure $out "flat: $::env(MODE) $::env(CORNER) setup [format %.1f $setup] ps hold [format %.1f $hold] ps"

# Hold inside each lane, from a lane register to a lane register.
set registers [all_registers -cells]
foreach lane $lanes {
  set lane_regs {}
  foreach cell $registers {
    if {[string match "$lane/*" [get_full_name $cell]]} {
      lappend lane_regs $cell
    }
  }
  set path [lindex [find_timing_paths -path_delay min -from $lane_regs -to $lane_regs -group_path_count 1] 0]
  if {$path eq ""} {
    figure $out "flat: $lane internal hold: no path found"
    continue
  }
  # A path's slack comes in seconds, the reports in the library's ps.
  figure $out "flat: $lane internal hold [format %.1f [expr {[$path slack] * 1e12}]] ps"
}
close $out

source flow/flat/boundary.tcl
boundary_slacks flat $::env(BOUNDARY)

report_checks -path_delay max -group_path_count 5 -digits 1 -fields {fanout slew} >> $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(REPORT)

# ---------------------------------------------------------------- annotation
report_parasitic_annotation
set listing [file rootname $::env(REPORT)].unannotated
report_parasitic_annotation -report_unannotated > $listing

# A driver without a load has no wire, so extraction writes no net for it
# and no path starts there. Any other unannotated driver is a fault.
set counts [dict create no-net 0 no-load 0 loaded 0 unknown 0]
set section ""
set in [open $listing]
set out [open $::env(REPORT) a]
while {[gets $in line] >= 0} {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
    continue
  }
  if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
    continue
  }
  set name [string trim $line]
  if {$section eq "partial" && [regexp {^ \S} $line]} {
    puts "flat: partially annotated driver $name"
  }
  if {$section ne "unannotated" || $name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  set driver [expr {$pin ne "" ? $pin : [get_ports -quiet $name]}]
  # A pin without a net comes back from get_nets as NULL.
  if {$driver eq ""} {
    set class unknown
  } elseif {[llength [get_fanout -from $driver -flat -pin_levels 1]] > 1} {
    set class loaded
  } elseif {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
    set class no-net
  } else {
    set class no-load
  }
  dict incr counts $class
  puts $out "unannotated $class $name"
  if {$class in {loaded unknown}} {
    puts "flat: unannotated driver $name ($class)"
  }
}
close $in
close $out
dict for {class count} $counts {
  puts "flat: unannotated class $class $count"
}
