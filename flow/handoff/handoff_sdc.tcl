# ============================================================================
# handoff_sdc.tcl : hand-off SDC of one level, mode and corner
# ============================================================================

# Environment: LEVEL, MODE, CORNER (SS, FF or TT), LIBS, ODB, SPEF, SDC_FILE,
# OUT.
foreach name {ODB SPEF SDC_FILE} {
  if {![file exists $::env($name)]} {
    puts "handoff-sdc: $name $::env($name) does not exist"
    exit 1
  }
}
set level  $::env(LEVEL)
set mode   $::env(MODE)
set corner $::env(CORNER)
set source_sdc $::env(SDC_FILE)

# ---------------------------------------------------------------- design
suppress_message STA 1212
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# ---------------------------------------------------------------- committed constraints
# The committed SDC is read as sign-off reads it, one corner to the session,
# so that the helper picks the same register for each clock.
set ::clock_tree_built 1
source $source_sdc
set_propagated_clock [all_clocks]

namespace eval ::handoff {
  variable lines {}
  variable comment {}
  variable references {}
  variable exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path
                       set_clock_groups set_disable_timing}
  variable queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
                    all_inputs all_outputs all_clocks all_registers}
}

# Early and late arrivals at each picked register, for the file's comments
sta::worst_slack_cmd max
foreach {key pin} [array get ::clock_arrival::chosen] {
  regexp {^([^,]+),(.*)$} $key -> clock label
  set vertex [lindex [$pin vertices] 0]
  set arrivals {}
  foreach side {min max} {
    dict for {edge time} [::clock_arrival::edges $vertex rise $side] {
      if {[lindex $edge 0] eq $clock && [lindex $edge 2] eq "rise"} {
        lappend arrivals [format %.1f [sta::time_sta_ui $time]]
      }
    }
  }
  if {[llength $arrivals] != 2} {
    puts "handoff-sdc: no rising $clock arrival at $label"
    exit 1
  }
  dict set ::handoff::references $clock [list $label {*}$arrivals]
}

proc ::handoff::emit {line} {
  lappend ::handoff::lines $line
}

proc ::handoff::remark {text} {
  set line "#"
  foreach word $text {
    if {[string length "$line $word"] > 76} {
      emit $line
      set line "#"
    }
    append line " " $word
  }
  emit $line
}

proc ::handoff::words {words} {
  set out {}
  foreach word $words {
    if {[string match {\[*\]} $word]} {
      lappend out $word
    } else {
      lappend out [list $word]
    }
  }
  return [join $out " "]
}

# ---------------------------------------------------------------- recorder
# Each command of the committed SDC runs in a second interpreter, where the
# object queries return their own text and every other unknown command is
# written out with its words substituted. Loops and variables are thereby
# unrolled into plain SDC. A committed SDC must therefore never loop over
# the result of a query, which is text here.
proc ::handoff::command {name args} {
  variable queries
  variable exceptions
  variable comment
  if {[llength $args] == 0 && [regexp {^([0-9]+|\*)$} $name]} {
    return "\[$name\]"
  }
  if {$name in $queries} {
    return "\[[words [concat $name $args]]\]"
  }
  if {$name eq "at_mean_arrival"} {
    set clock [lindex $args 0]
    if {![dict exists $::handoff::references $clock]} {
      error "handoff-sdc: no reference register was picked for $clock"
    }
    lassign [dict get $::handoff::references $clock] label early late
    remark "Port delays count from the $clock arrival at $label, the register\
      nearest the mean $clock arrival at $::corner (early $early ps, late $late ps). A tool\
      without -reference_pin can add the late figure to each -max input delay and subtract it\
      from each -max output delay, and likewise the early figure for the -min delays."
    return [list -clock $clock -reference_pin "\[get_pins [list $label]\]"]
  }
  if {$name eq "mean_clock_arrival"} {
    error "handoff-sdc: $name is not resolved by this script"
  }
  if {$name in $exceptions && [lsearch -exact $args -comment] < 0} {
    if {$comment eq ""} {
      error "handoff-sdc: $name without a comment above it: [words $args]"
    }
    lappend args -comment $comment
  }
  emit [words [concat $name $args]]
  return ""
}

proc ::handoff::dropped {args} {
  return ""
}

set recorder [interp create]
$recorder eval {rename unknown {}; rename source {}}
interp alias $recorder unknown {} ::handoff::command
interp alias $recorder source {} ::handoff::dropped

# ---------------------------------------------------------------- hand-off text
set in [open $source_sdc]
set text [read $in]
close $in
if {![regexp -line {^# \S+ : (.*)$} $text -> description]} {
  puts "handoff-sdc: $source_sdc has no banner"
  exit 1
}
set ruler "# [string repeat = 76]"
::handoff::emit $ruler
::handoff::emit "# [file tail $::env(OUT)] : $description, $corner corner"
::handoff::emit $ruler
::handoff::remark "Written by flow/handoff/handoff_sdc.tcl from $source_sdc and the\
  level's final database. The port delays count from registers picked at $corner alone,\
  so each corner has its own file."

set chunk ""
set banner 1
foreach line [split $text \n] {
  set bare [string trim $line]
  if {$banner} {
    if {[string index $bare 0] eq "#"} {
      continue
    }
    set banner 0
  }
  if {$chunk eq "" && [string index $bare 0] eq "#"} {
    ::handoff::emit $bare
    set remark [string trim [string range $bare 1 end]]
    if {[string match ---* $remark]} {
      set ::handoff::comment ""
    } else {
      set ::handoff::comment [string trim "$::handoff::comment $remark"]
    }
    continue
  }
  append chunk $line \n
  if {![info complete $chunk]} {
    continue
  }
  set command [string trim $chunk]
  set chunk ""
  if {$command ne ""} {
    if {[catch {$recorder eval $command} message]} {
      puts "handoff-sdc: $source_sdc: $message"
      exit 1
    }
  } else {
    ::handoff::emit ""
  }
  set ::handoff::comment ""
}
if {[string trim $chunk] ne ""} {
  puts "handoff-sdc: $source_sdc ends inside a command"
  exit 1
}

::handoff::emit ""
::handoff::emit "# [string repeat - 64] routed clocks"
::handoff::emit "set_propagated_clock \[all_clocks\]"

# ---------------------------------------------------------------- write
set text [join $::handoff::lines \n]
regsub -all {\n{3,}} $text "\n\n" text
regsub {\n+$} $text "" text
file mkdir [file dirname $::env(OUT)]
set out [open $::env(OUT).partial w]
puts $out $text
close $out
file rename -force $::env(OUT).partial $::env(OUT)
dict for {clock reference} $::handoff::references {
  puts "handoff-sdc: $level $mode $corner $clock reference [lindex $reference 0]"
}
puts "handoff-sdc: wrote $::env(OUT)"
