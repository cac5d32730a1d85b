# ============================================================================
# cts.tcl : clock tree with SRAM clocks on the register tree
# ============================================================================

source flow/pnr/load.tcl
load_stage $::env(PREVIOUS_ODB)
read_constraints
set_dont_use_list
set block [ord::get_db_block]

# ---------------------------------------------------------------- SRAM clocks off
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the flops. Their clock pins are taken off before the build and
# joined to the nearest leaf of the register tree after it.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match $::env(SRAM_MASTERS) [[$inst getMaster] getName]]} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[regexp {^[rw]?clk$} [[$term getMTerm] getName]]} {
      lappend sram_clocks [list $term [[$term getNet] getName]]
      $term disconnect
    }
  }
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off the tree"

# ---------------------------------------------------------------- tree
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $::env(CTS_MACRO_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(CTS_MACRO_CLUSTER_DIAMETER) -repair_clock_nets

# ---------------------------------------------------------------- SRAM clocks on
# Each SRAM gets a buffer of its own at its clock pin, driven from the input
# of the nearest ungated leaf, so that it is clocked with the registers
# around it. A leaf is a tree buffer that drives register clock pins and
# reaches the clock port through buffers alone.
proc ungated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set registers 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } elseif {[[$term getMTerm] getName] eq "CLK" && [string match "*DF*" [[[$term getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver ne "" && $registers > 0 && [string match "BUF*" [[$driver getMaster] getName]] && [ungated $net]} {
    lappend leaves [list [[$driver findITerm A] getNet] {*}[$driver getLocation]]
  }
}
if {[llength $sram_clocks] > 0 && [llength $leaves] == 0} {
  error "cts: no ungated register leaf found for the SRAM clocks"
}

set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set micron [$block getDbUnitsPerMicron]
set index 0
foreach entry $sram_clocks {
  lassign $entry term root
  set box [$term getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set macro_box [[$term getInst] getBBox]
  set outward [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -3 : 3}]
  set buffer [odb::dbInst_create $block $buffer_master sram_clkbuf_$index]
  set net [odb::dbNet_create $block sram_clk_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $term connect $net
  $buffer setLocation [expr {$pin_x + $outward * $micron}] $pin_y
  $buffer setPlacementStatus PLACED
  incr index
}
puts "cts: [llength $sram_clocks] SRAM clock pins on own buffers from [llength $leaves] ungated leaves"

# ---------------------------------------------------------------- legalise
legalise
check_placement -verbose
global_connect
write_stage $::env(STAGE_ODB)
