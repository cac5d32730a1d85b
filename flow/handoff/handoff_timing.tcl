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

# ---------------------------------------------------------------- clock insertion
# For the integration notes: the rising clock arrival at the registers of
# this level (a lane's Liberty view and the SRAMs aside), and at the top at
# the clock pin of each lane instance, early and late, in ps from the
# clock port's edge. flow/handoff/integration_figures.py reads these lines.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set early {}
  set late {}
  foreach pin [get_pins -quiet -of_objects [all_registers -clock $name -edge_triggered] -filter "is_clock"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "jpb_lane"} {
      continue
    }
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if {$min eq "" || $max eq ""} {
      continue
    }
    lappend early $min
    lappend late $max
  }
  if {[llength $early] == 0} {
    puts "handoff-clock: $::env(LEVEL) $::env(MODE) $::env(CORNER) $name registers 0"
    continue
  }
  puts [format "handoff-clock: %s %s %s %s registers %d early min %.1f mean %.1f late mean %.1f max %.1f" \
    $::env(LEVEL) $::env(MODE) $::env(CORNER) $name [llength $early] \
    [tcl::mathfunc::min {*}$early] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] \
    [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [tcl::mathfunc::max {*}$late]]
}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == jpb_lane" *] -filter "direction == input"] {
  if {![string match "*clk" [get_name $pin]]} {
    continue
  }
  set min [get_property $pin arrival_min_rise]
  set max [get_property $pin arrival_max_rise]
  if {$min ne "" && $max ne ""} {
    puts [format "handoff-clock: %s %s %s pin %s early %.1f late %.1f" \
      $::env(LEVEL) $::env(MODE) $::env(CORNER) [get_full_name $pin] $min $max]
  }
}

# ---------------------------------------------------------------- port slack
# For the integration notes: the worst setup and hold slack of the paths
# from the input ports and of those to the output ports, clocks aside.
foreach {label how ports} [list inputs -from [all_inputs -no_clocks] outputs -to [all_outputs]] {
  set figures {}
  foreach {check side} {setup max hold min} {
    set worst ""
    foreach path_end [find_timing_paths $how $ports -path_delay $side -group_path_count 1] {
      if {[$path_end is_unconstrained]} {
        continue
      }
      set slack [expr {[$path_end slack] * 1e12}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend figures $check [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
  }
  puts "handoff-ports: $::env(LEVEL) $::env(MODE) $::env(CORNER) $label $figures"
}
