# ============================================================================
# top_views.tcl : top port groups, timed in the block or its view
# ============================================================================

# Environment: CONTEXT (own or view), CORNER, LIBS, SDC_FILE, OUT, with ODB
# and SPEF for own, VIEW and HARNESS for view.
set context $::env(CONTEXT)
set files [dict get {own {SDC_FILE ODB SPEF} view {SDC_FILE VIEW HARNESS}} $context]
foreach name $files {
  if {![file exists $::env($name)]} {
    puts "top-views: $name $::env($name) does not exist"
    exit 1
  }
}

# ---------------------------------------------------------------- design
# The block is read from its database in OpenROAD, the harness in OpenSTA.
if {$context eq "own"} {
  suppress_message STA 1212
  suppress_message STA 1652
} else {
  suppress_msg 1212
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
if {$context eq "own"} {
  read_db $::env(ODB)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
} else {
  read_liberty $::env(VIEW)
  read_verilog $::env(HARNESS)
  link_design jpb_harness

  # The exceptions name registers inside the block or bound the reset pins,
  # neither of which the view has an arc for, so they are left out here.
  foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
    rename $command {}
    proc $command {args} {
      incr ::exceptions_left_out
    }
  }
  set exceptions_left_out 0
  proc get_cells {args} {
    return {}
  }
}

# ---------------------------------------------------------------- constraints
# In the block the port delays count from the reference register that the
# helper picks. The harness has no register, so there they count from the
# clock port, and the reference arrival is taken out of the block's slack.
puts "CONSTRAINTS BEGIN $::env(SDC_FILE)"
read_sdc $::env(SDC_FILE)
puts "CONSTRAINTS END"
set_propagated_clock [all_clocks]
if {$context eq "view"} {
  puts "top-views: $exceptions_left_out exceptions left out in the harness"
}
source flow/flat/boundary.tcl

# ---------------------------------------------------------------- port groups
# The resets are bounded by set_max_delay alone and scan_en is held by case
# analysis, so the view has no arc for them.
proc port_group {name} {
  if {$name in {core_rst_n cfg_rst_n scan_en}} {
    return ""
  }
  if {[regexp {^scan_(in|out)\[31\]$} $name]} {
    return scan_31
  }
  foreach {pattern group} {s_probe_* probe m_result_* result reg_* reg scan_in* scan scan_out* scan} {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  error "top-views: port $name is in no group"
}

set members {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set group [port_group [get_full_name $port]]
  if {$group ne ""} {
    dict lappend members "$group [get_property $port direction]" $port
  }
}

# ---------------------------------------------------------------- worst slack
set out [open $::env(OUT) w]
puts $out "# worst slack by top port group, $context at $::env(CORNER), written by top_views.tcl"
foreach key [lsort [dict keys $members]] {
  set ports [dict get $members $key]
  set how [expr {[lindex $key 1] eq "input" ? "-from" : "-to"}]
  set figures {}
  foreach {check side} {setup max hold min} {
    set worst ""
    foreach path_end [find_timing_paths $how $ports -path_delay $side \
                        -group_path_count 1000 -endpoint_path_count 1] {
      if {[$path_end is_unconstrained] || [$path_end is_path_delay]} continue
      if {$context eq "own"} {
        set slack [expr {[without_reference $path_end $check] * 1e12}]
      } else {
        set slack [expr {[$path_end slack] * 1e12}]
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend figures $check [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
  }
  puts $out "top-views: $key [llength $ports] $figures"
}
close $out
puts "top-views: $context $::env(CORNER) port groups written to $::env(OUT)"
