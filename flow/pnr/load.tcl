# ============================================================================
# load.tcl : libraries, design and constraints for a stage
# ============================================================================

set_thread_count $::env(THREADS)
suppress_message STA 1212

# BOTH loads the slow and fast corners side by side for the repairs after
# the clock tree; a single corner is loaded otherwise.
proc read_libraries {{corner SLOW}} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  if {$corner ne "BOTH"} {
    foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_${corner}_LIBS)] {
      read_liberty $lib
    }
    return
  }
  # The fast corner's files come from a later release of the kit, and a few
  # of their arcs (HAxp5 to SN, XNOR2) are split differently from the slow
  # ones. Those arcs keep the slow tables at the fast corner here; sign-off
  # times each corner alone with its own tables.
  suppress_message STA 1111
  define_corners slow fast
  foreach corner {SLOW FAST} {
    foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_${corner}_LIBS)] {
      read_liberty -corner [string tolower $corner] $lib
    }
  }
}

proc load_stage {odb {corner SLOW}} {
  read_libraries $corner
  read_db $odb
}

# Unmatched objects in the SDC fail the stage (see check_log.py), so the
# constraints are read between markers that the log check looks for.
proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(SDC_FILE)
  }
  puts "CONSTRAINTS BEGIN $sdc"
  read_sdc $sdc
  puts "CONSTRAINTS END"

  # Clocks stay ideal until the tree is built, with its insertion delay
  # estimated on every clock.
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  } else {
    set_clock_latency $::env(CLOCK_LATENCY) [all_clocks]
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Repair buffers join no group, and the detailed placer admits no cell
# outside a fenced group into its region: those that repair put inside a
# region join its group.
proc adopt_region_cells {} {
  foreach region [[ord::get_db_block] getRegions] {
    set group [lindex [$region getGroups] 0]
    set adopted 0
    foreach box [$region getBoundaries] {
      foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [$inst getGroup] ne "NULL"} {
          continue
        }
        set cell [$inst getBBox]
        set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr adopted
        }
      }
    }
    puts "place: $adopted repair cells join the group of region [$region getName]"
  }
}

# Repair puts buffers on long nets straight across the lanes; the nearest
# free row can then be half a lane's height away.
proc legalise {} {
  adopt_region_cells
  detailed_placement -max_displacement {2000 200}
}

proc write_stage {odb} {
  write_db $odb.partial
  file rename -force $odb.partial $odb
}

proc set_dont_use_list {} {
  set names [string trim [read [open $::env(DONT_USE_FILE)]]]
  set_dont_use $names
}

# The report goes to the log as well as to its file.
proc report_to {file script} {
  set path $::env(REPORTS)/$file
  file mkdir [file dirname $path]
  utl::teeFileBegin $path
  set failed [catch {uplevel 1 $script} message]
  utl::teeFileEnd
  if {$failed} {
    error "report $file: $message"
  }
}

# ---------------------------------------------------------------- checks
# Unconstrained endpoints, unclocked registers, loops and the like fail the
# stage. The exception is scan wiring that does not exist yet: until the
# chains are stitched after placement, every SI is open and the scan outputs
# have no driver that is timed.
proc check_constrained {} {
  utl::redirectStringBegin
  check_setup -verbose
  set text [utl::redirectStringEnd]
  set block [ord::get_db_block]
  set stitched 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
      incr stitched
    }
  }
  set category ""
  set unstitched 0
  set faults {}
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: There (are|is) \d+ (.*)\.$} $line -> verb what]} {
      set category $what
      continue
    }
    if {[string trim $line] eq ""} {
      continue
    }
    if {$stitched == 0 && [string match "unconstrained endpoint*" $category]} {
      set name [string trim $line]
      if {[regexp {^(.+)/SI$} $name -> inst_name] || [string match scan_out* $name]} {
        incr unstitched
        continue
      }
    }
    lappend faults "$category: [string trim $line]"
  }
  if {$stitched == 0} {
    puts "check: chains not stitched yet, $unstitched scan inputs and outputs left untimed"
  }
  foreach fault $faults {
    puts "check: $fault"
  }
  if {[llength $faults] > 0} {
    error "check: [llength $faults] timing setup faults"
  }
}

# Every macro is fixed, inside the die, in a legal orientation and clear of
# every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      puts "check: macro $name is not fixed"
      incr faults
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      puts "check: macro $name lies outside the die"
      incr faults
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
      puts "check: macro $name has orientation [$inst getOrient]"
      incr faults
    }
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] $name] <= 0} {
        continue
      }
      set next [$other getBBox]
      if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
          && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
        puts "check: macros $name and [$other getName] overlap"
        incr faults
      }
    }
  }
  puts "check: [llength $macros] macros, $faults faults"
  if {$faults > 0} {
    error "check: illegal macro placement"
  }
}

# Every supply pin of every instance is on a supply net, and each supply
# net forms one connected grid. Before legalisation the cells sit off their
# rails, so only the grid itself is traced then.
proc check_supplies {{legal 1}} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
        puts "check: [$inst getName]/[[$term getMTerm] getName] has no supply net"
        incr open
      }
    }
  }
  puts "check: $open supply pins without a net"
  if {$open > 0} {
    error "check: unconnected supply pins"
  }
  foreach net {VDD VSS} {
    if {$legal} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
}

# Hold repair may break setup unless HOLD_ALLOW_SETUP is 0. At the top, in
# top-route-4's tree stage, the repair that was allowed to break setup put
# 4,419 delay cells, some on setup-critical paths (a lane output to the
# steal arbiter through four HB4xp67 of 100 to 114 ps each at SS), and took
# setup from -98 to -155 ps; held to setup, it put 2,348 and ended at
# -3.2 ps, leaving hold misses to the next repairs and the ECO stage.
proc hold_repair_args {} {
  if {[info exists ::env(HOLD_ALLOW_SETUP)] && $::env(HOLD_ALLOW_SETUP) eq "0"} {
    return {-max_buffer_percent 40}
  }
  return {-allow_setup_violations}
}
