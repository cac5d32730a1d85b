# ============================================================================
# picture.tcl : shapes of the placed level, drawn by KLayout
# ============================================================================

proc shape_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  switch -glob -- $name {
    TAPCELL* { return tap }
    SDF* - DFF* { return flop }
    ICG* { return gate }
    BUF* - INV* - HB* - CKINV* { return buffer }
  }
  return logic
}

proc write_picture {png} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set shapes [open $png.shapes w]
  set die [$block getDieArea]
  puts $shapes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $shapes "[shape_kind [$inst getMaster]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $shapes "keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        # pins are drawn larger than they are, to be seen
        set grow [expr {$scale / 5}]
        puts $shapes "pin [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}]\
          [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]"
      }
    }
  }
  close $shapes
  exec klayout -b -r flow/pnr/picture.py -rd shapes=$png.shapes -rd out=$png -rd size=1400
  file delete $png.shapes
}
