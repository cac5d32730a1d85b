# ============================================================================
# view_tables.tcl : boundary timing of a level by slew
# ============================================================================

# write_timing_model takes every port at an ideal edge and leaves out the
# derates, so its checks were 20 to 25 ps optimistic against flat timing.
# This session times each boundary path again with the derates on, over a
# grid of data and clock slews and of loads, and writes the figures that
# view_tables.py puts into the view. One corner a session, as for the view.
set ::clock_tree_built 1
source flow/pnr/load.tcl
load_stage $::env(PREVIOUS_ODB) $::env(CORNER)
set design $::env(DESIGN_NAME)
set level_dir [file dirname $::env(EXPECT)]
set corner [string tolower $::env(CORNER)]

# VIEW_LOAD_METHOD says how the clock-to-output tables are measured.
# release-1.0: every load point follows the last in one session. The timer
# keeps the parasitic reduction of an output net from its first load, so
# the later points of the table carry that load (scan_out[0] of the top at
# FF: 449.0 ps at 5.76 fF after 1.44 fF, 454.6 ps with the parasitics read
# again). The lane's views keep it, since release 1.0 signed off with them.
# fresh: the parasitics are read again at every point.
set load_method [expr {[info exists ::env(VIEW_LOAD_METHOD)] ? $::env(VIEW_LOAD_METHOD) : ""}]
if {$load_method ni {release-1.0 fresh}} {
  puts "view_tables: VIEW_LOAD_METHOD '$load_method' is neither release-1.0 nor fresh"
  exit 1
}

# Drive, load and port delays come from the grid below, and only the clock
# of each port delay is kept. A port timed against another clock would carry
# that clock's launch edge into its checks, 8.75 ns for core_clk into a
# cfg_clk register.
set port_clocks {}
set port_directions {}
proc keep_port_clock {direction args} {
  set at [lsearch -exact $args -clock]
  if {$at < 0} {
    return
  }
  set clock [get_name [sta::get_clock_error clock [lindex $args $at+1]]]
  foreach port [lindex $args end] {
    dict set ::port_clocks $direction $clock [get_full_name $port] $port
    dict set ::port_directions [get_full_name $port] $direction 1
  }
}

set stubbed {set_driving_cell set_input_delay set_output_delay set_load set_input_transition}
foreach command $stubbed {
  rename $command kept_$command
  proc $command {args} {}
}
proc set_input_delay {args} {keep_port_clock input {*}$args}
proc set_output_delay {args} {keep_port_clock output {*}$args}
read_constraints
foreach command $stubbed {
  rename $command {}
  rename kept_$command $command
}
suppress_message STA 1652
read_spef $level_dir/$design.spef

# ---------------------------------------------------------------- grid
set data_slews  {5 40 80 160 320}
set clock_slews {5 30 60 120}
set loads       {1.44 2.88 5.76 11.52 23.04 46.08 92.16}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_ports [get_full_name $source]]
  }
}
set data_inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[dict exists $port_clocks input $name]} {
    set_input_delay 0 -clock $clock -add_delay [dict values [dict get $port_clocks input $name]]
  }
  if {[dict exists $port_clocks output $name]} {
    set_output_delay 0 -clock $clock -add_delay [dict values [dict get $port_clocks output $name]]
  }
}

# Ports without a clock in the constraints get no arcs
foreach {direction ports} [list input $data_inputs output $outputs] {
  foreach port $ports {
    if {![dict exists $port_directions [get_full_name $port] $direction]} {
      puts "view_tables: $direction [get_full_name $port] has no clock in the constraints and no arcs"
    }
  }
}

set table [open $::env(EXPECT) w]
puts $table "# kind\tpin\tclock\ttransition\tindex_1\tindex_2\tps"

proc ps {seconds} {
  format %.5f [expr {$seconds * 1e12}]
}

# The source port of an end's capturing clock.
proc clock_port {path_end} {
  set clock [$path_end target_clk]
  return [get_full_name [lindex [get_property $clock sources] 0]]
}

# ---------------------------------------------------------------- checks
# With the port at time 0, a setup constraint is the data arrival plus the
# setup time less the capture clock's early latency, and a hold constraint
# the late latency plus the hold time less the early arrival.
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_ports
  foreach data_slew $data_slews {
    set_input_transition $data_slew $data_inputs
    foreach port $data_inputs {
      set name [get_full_name $port]
      foreach transition {rise fall} {
        foreach {kind side} {setup max hold min} {
          set ends [find_timing_paths -${transition}_from $port -path_delay $side \
                      -group_path_count 1 -endpoint_path_count 1]
          foreach path_end $ends {
            if {![$path_end is_check] || [$path_end is_path_delay]} continue
            set arrival [$path_end data_arrival_time]
            set latency [$path_end target_clk_delay]
            set margin  [$path_end margin]
            if {$kind eq "setup"} {
              set value [expr {$arrival + $margin - $latency}]
            } else {
              set value [expr {$latency + $margin - $arrival}]
            }
            puts $table "$kind\t$name\t[clock_port $path_end]\t$transition\t$data_slew\t$clock_slew\t[ps $value]"
          }
        }
      }
    }
  }
}

# ---------------------------------------------------------------- clock to output
# The top derates these arcs as its own cells, so they are timed without
# derates. The fast view, which the top reads for hold, takes the early
# arrival and the others the late one.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late  1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late  1.0 -net_delay
set side [expr {$corner eq "fast" ? "min" : "max"}]
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_ports
  foreach load $loads {
    set_load $load $outputs
    if {$load_method eq "fresh"} {
      read_spef $level_dir/$design.spef
    }
    foreach port $outputs {
      set name [get_full_name $port]
      foreach transition {rise fall} {
        set ends [find_timing_paths -${transition}_to $port -path_delay $side \
                    -group_path_count 1 -endpoint_path_count 1]
        foreach path_end $ends {
          if {[$path_end is_unconstrained]} continue
          set launch [get_full_name [lindex [get_property [get_property $path_end startpoint_clock] sources] 0]]
          puts $table "delay\t$name\t$launch\t$transition\t$clock_slew\t$load\t[ps [$path_end data_arrival_time]]"
        }
      }
    }
  }
}
close $table

# ---------------------------------------------------------------- register clocks
# The top's flow needs the mean clock latency of this level's registers
# to find where flat timing's port budgets start (route_hold.tcl). It is
# taken with derates at 1 and a clock edge of 30 ps at the port.
set_input_transition 30 $clock_ports
set clocks [open [file rootname $::env(EXPECT)].clock w]
puts $clocks "# clock\tregisters\tmean_ps"
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} continue
  puts $clocks "$name\t[dict size $pins]\t[ps [lindex [dict values $means] 0]]"
}
close $clocks
