# ============================================================================
# spine.tcl : east-west demand across the top's spine
# ============================================================================

# After global routing: at cuts across the spine, the nets whose guides on
# a horizontal layer cross the cut, against that layer's tracks in the spine.
proc report_spine {{step 10.0}} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set south {}
  set north {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "jpb_lane"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] == [[$block getDieArea] yMin]} {
      lappend south [$box yMax]
    } else {
      lappend north [$box yMin]
    }
    lappend lanes_x [$box xMin] [$box xMax]
  }
  set low [tcl::mathfunc::max {*}$south]
  set high [tcl::mathfunc::min {*}$north]
  set west [tcl::mathfunc::min {*}$lanes_x]
  set east [tcl::mathfunc::max {*}$lanes_x]
  set layers {M2 M4 M6}

  set tracks {}
  foreach name $layers {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $name]]
    set count 0
    foreach y [$grid getGridY] {
      if {$y > $low && $y < $high} {
        incr count
      }
    }
    dict set tracks $name $count
  }

  puts [format "spine: y %.1f to %.1f um, cuts every %.0f um from x %.1f to %.1f" \
    [expr {double($low) / $scale}] [expr {double($high) / $scale}] $step \
    [expr {double($west) / $scale}] [expr {double($east) / $scale}]]
  puts [format "%8s  %s  %6s  %6s  %6s" "x (um)" [join [lmap name $layers {format "%11s" "$name nets/tracks"}] "  "] "total" "tracks" "usage"]
  set worst 0.0
  for {set x [expr {$west + int($step * $scale / 2)}]} {$x < $east} {incr x [expr {int($step * $scale)}]} {
    set crossing [dict create]
    foreach name $layers {
      dict set crossing $name {}
    }
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach guide [$net getGuides] {
        set name [[$guide getLayer] getName]
        set box [$guide getBox]
        if {$name in $layers && [$box xMin] < $x && [$box xMax] > $x
            && [$box yMax] > $low && [$box yMin] < $high} {
          dict lappend crossing $name [$net getName]
        }
      }
    }
    set total 0
    set cells {}
    foreach name $layers {
      set count [llength [lsort -unique [dict get $crossing $name]]]
      incr total $count
      lappend cells [format "%5d/%-5d" $count [dict get $tracks $name]]
    }
    set capacity [tcl::mathfunc::max 1 [expr [join [dict values $tracks] +]]]
    set usage [expr {100.0 * $total / $capacity}]
    set worst [expr {max($worst, $usage)}]
    puts [format "%8.1f  %s  %6d  %6d  %5.1f%%" [expr {double($x) / $scale}] [join $cells "  "] $total $capacity $usage]
  }
  puts [format "spine: worst cut uses %.1f%% of the horizontal tracks (M2, M4, M6, before rails and straps)" $worst]
}
