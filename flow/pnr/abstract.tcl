# ============================================================================
# abstract.tcl : LEF and Liberty views of a routed level
# ============================================================================

# One corner a session: with both loaded, the fast view would get the slow
# clock-to-output.
set ::clock_tree_built 1
source flow/pnr/load.tcl
load_stage $::env(PREVIOUS_ODB) $::env(CORNER)
set design $::env(DESIGN_NAME)
set level_dir [file dirname $::env(EXPECT)]

# write_timing_model counts the clock port's driving cell into every arc,
# so the driving cells are left out of the constraints read here.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
# The extractor names the inner nodes of a bus port's net port[bit]:n,
# which the reader does not match to the port; those nets keep their other
# nodes.
suppress_message STA 1652
read_spef $level_dir/$design.spef

# The top's keep-out (floorplan.py) holds no cell, rail or wire on M1 to
# M4, for the chip's process monitor and fuse bank. The writer bloats each
# layer that the block uses to the whole outline, so the keep-out is cut
# out again from the obstructions on M1 to M4 and on the threshold and
# implant layers, which no cell of the keep-out uses. The keep-out is the
# block's routing obstruction on M1 that reaches the outline's north-east
# corner; a level without one keeps its file as written.
proc cut_keep_out {lef} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set box ""
  foreach obstruction [$block getObstructions] {
    set bbox [$obstruction getBBox]
    if {[[$bbox getTechLayer] getName] eq "M1" && [$bbox xMax] == [$die xMax] && [$bbox yMax] == [$die yMax]} {
      set box $bbox
    }
  }
  if {$box eq ""} {
    return
  }
  set w [format %g [expr {double([$die xMax]) / $micron}]]
  set h [format %g [expr {double([$die yMax]) / $micron}]]
  set x0 [format %g [expr {double([$box xMin]) / $micron}]]
  set y0 [format %g [expr {double([$box yMin]) / $micron}]]
  set file [open $lef]
  set lines [split [read $file] "\n"]
  close $file
  set cut_layers {M1 M2 M3 M4 LVTN LVTP RVTN RVTP SLVTN SLVTP}
  set out {}
  set layer ""
  set in_obs 0
  set cuts 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    }
    if {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
      set layer $name
    } elseif {$in_obs && $layer in $cut_layers && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent a b c d]} {
      if {$a == 0 && $b == 0 && abs($c - $w) < 1e-6 && abs($d - $h) < 1e-6} {
        lappend out "${indent}RECT  0 0 $w $y0 ;" "${indent}RECT  0 $y0 $x0 $h ;"
        incr cuts
        continue
      }
    }
    lappend out $line
  }
  if {$cuts == 0} {
    error "abstract: keep-out found, but no whole-outline obstruction to cut in $lef"
  }
  set file [open $lef w]
  puts -nonewline $file [join $out "\n"]
  close $file
  puts "abstract: keep-out x $x0 to $w um, y $y0 to $h um cut from $cuts obstruction layers of $lef"
}

set corner [string tolower $::env(CORNER)]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(EXPECT)
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/$design.lef
  cut_keep_out $level_dir/$design.lef
}
