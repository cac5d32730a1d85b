# ============================================================================
# boundary.tcl : worst slack at the lanes' port groups
# ============================================================================

# Sourced by flat_timing.tcl (lanes flat) and view_timing.tcl (lanes as
# their Liberty view). In the view a lane input ends the path, so it is
# reached with -to; everywhere else the lane pin is passed through.
# A path from or to a top port counts from that port's reference register,
# the one nearest the mean clock arrival, which is not the same flat and
# with the views (specification 9.4). Such paths are left out, except on
# the scan pins, where every path starts or ends at a top port; there the
# reference's arrival is taken out of the slack on both sides.
proc port_side {path_end} {
  set side ""
  if {[[get_property $path_end startpoint] is_top_level_port]} {
    append side from
  }
  if {[[get_property $path_end endpoint] is_top_level_port]} {
    append side to
  }
  return $side
}

proc reference_time {clock side} {
  foreach key [array names ::clock_arrival::chosen "$clock,*"] {
    set pin $::clock_arrival::chosen($key)
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
      if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} {
        return $time
      }
    }
  }
  error "boundary: no reference register for $clock"
}

# OpenSTA adds the reference's late arrival to a port delay in a setup
# check and its early one in a hold check, on either side of the path.
proc without_reference {path_end check} {
  set slack [$path_end slack]
  set ports [port_side $path_end]
  if {[string match from* $ports]} {
    set clock [get_full_name [get_property $path_end startpoint_clock]]
    if {$check eq "setup"} {
      set slack [expr {$slack + [reference_time $clock max]}]
    } else {
      set slack [expr {$slack - [reference_time $clock min]}]
    }
  }
  if {[string match *to $ports]} {
    set clock [get_full_name [$path_end target_clk]]
    if {$check eq "setup"} {
      set slack [expr {$slack - [reference_time $clock max]}]
    } else {
      set slack [expr {$slack + [reference_time $clock min]}]
    }
  }
  return $slack
}

proc boundary_slacks {context file} {
  set groups {
    core_rst_n core_rst_n
    ctl        ctl_*
    dsp        dsp_*
    res        res_*
    scan       scan_in*
    scan       scan_out*
    stl        stl_*
    sts        sts_*
  }
  set out [open $file w]
  puts $out "# worst slack by lane port group, lanes $context, written by boundary.tcl"
  foreach {group pattern} $groups {
    foreach direction {input output} {
      set pins {}
      foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
        foreach pin [get_pins -quiet $lane/$pattern] {
          if {[get_property $pin direction] eq $direction} {
            lappend pins $pin
          }
        }
      }
      if {![llength $pins]} continue
      set how [expr {$context eq "view" && $direction eq "input" ? "-to" : "-through"}]
      set figures {}
      foreach {check side} {setup max hold min} {
        set worst ""
        foreach path_end [find_timing_paths $how $pins -path_delay $side \
                            -group_path_count 1000 -endpoint_path_count 1] {
          if {[$path_end is_unconstrained]} continue
          set ports [port_side $path_end]
          if {$group eq "scan"} {
            if {$ports eq ""} continue
            set slack [expr {[without_reference $path_end $check] * 1e12}]
          } else {
            if {$ports ne ""} continue
            set slack [expr {[$path_end slack] * 1e12}]
          }
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
        lappend figures $check [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
      }
      puts $out "boundary: $group $direction [llength $pins] $figures"
    }
  }
  close $out
}
