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

# ---------------------------------------------------------------- leaf split
# The builder applies the sink clusters to the main tree only: below a clock
# gate its leaves drove 15 to 22 registers over up to 40 x 22 um, and the
# wire alone took a register pin to 108 ps of slew at TT (lane-route-2,
# g_walker[3].u_walker.compare_row[18]/CLK: 11.6 ps at the buffer, 35.7 ps
# of wire). A leaf with more than CTS_LEAF_SINKS registers, or spread over
# more than CTS_LEAF_SPAN um (width plus height), is split by halving its
# registers along the longer side until every part fits; each part but the
# first gets a copy of the leaf buffer at its centre, driven from the
# leaf's own input, so that it stays on the same level of the tree. Other
# sinks stay on the leaf buffer. The copies load the level above: a trial
# that split every such leaf gave parents of 23 to 31 sinks and 60 fF, and
# 80 ps more delay below them, so a split is made only while the parent
# drives at most CTS_PARENT_SINKS sinks, the widest leaves first.
proc sink_span {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set w [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set h [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list $w $h]
}

proc split_sinks {sinks max_sinks max_span} {
  lassign [sink_span $sinks] w h
  if {[llength $sinks] <= $max_sinks && $w + $h <= $max_span} {
    return [list $sinks]
  }
  set index [expr {$w >= $h ? 1 : 2}]
  set sorted [lsort -integer -index $index [lsort -dictionary -index 0 $sinks]]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span] \
    [split_sinks [lrange $sorted $half end] $max_sinks $max_span]]
}

set micron [$block getDbUnitsPerMicron]
set candidates {}
set split [expr {[info exists ::env(CTS_LEAF_SINKS)] && $::env(CTS_LEAF_SINKS) ne ""}]
if {$split} {
  set max_span [expr {round($::env(CTS_LEAF_SPAN) * $micron)}]
}
foreach net [expr {$split ? [$block getNets] : {}}] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set sinks {}
  set other 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } elseif {[[$term getMTerm] getName] eq "CLK" && [string match "*DF*" [[[$term getInst] getMaster] getName]]} {
      lassign [[$term getInst] getLocation] x y
      lappend sinks [list [[$term getInst] getName] $x $y $term]
    } else {
      incr other
    }
  }
  if {$driver eq "" || [llength $sinks] < 2 || ![string match "clkbuf*" [$driver getName]]} {
    continue
  }
  set parts [split_sinks $sinks $::env(CTS_LEAF_SINKS) $max_span]
  if {[llength $parts] < 2} {
    continue
  }
  lassign [sink_span $sinks] w h
  lappend candidates [list [expr {$w + $h}] [$net getName] $net $driver $other $parts]
}

set split_leaves 0
set split_buffers 0
set skipped 0
foreach candidate [lsort -integer -decreasing -index 0 [lsort -index 1 $candidates]] {
  lassign $candidate span name net driver other parts
  set input [[$driver findITerm A] getNet]
  set parent_sinks [expr {[llength [$input getITerms]] - 1}]
  if {$parent_sinks + [llength $parts] - 1 > $::env(CTS_PARENT_SINKS)} {
    incr skipped
    continue
  }
  incr split_leaves
  set part_index 0
  foreach part $parts {
    set sx 0
    set sy 0
    foreach sink $part {
      set sx [expr {$sx + [lindex $sink 1]}]
      set sy [expr {$sy + [lindex $sink 2]}]
    }
    set cx [expr {$sx / [llength $part]}]
    set cy [expr {$sy / [llength $part]}]
    if {$part_index == 0} {
      if {$other == 0} {
        $driver setLocation $cx $cy
      }
    } else {
      set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split$part_index"]
      set part_net [odb::dbNet_create $block "${name}_split$part_index"]
      $part_net setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $part_net
      foreach sink $part {
        set term [lindex $sink 3]
        $term disconnect
        $term connect $part_net
      }
      $copy setLocation $cx $cy
      $copy setPlacementStatus PLACED
      incr split_buffers
    }
    incr part_index
  }
}
if {$split} {
  puts "cts: $split_leaves leaves split with $split_buffers added leaf buffers\
    (at most $::env(CTS_LEAF_SINKS) registers within $::env(CTS_LEAF_SPAN) um),\
    $skipped left whole to keep their parents at $::env(CTS_PARENT_SINKS) sinks at most"
}

# ---------------------------------------------------------------- far sinks
# The tree builder clusters by place, then joins clusters to the nearest
# tap of its tree, which does not see the lanes at the top: in top-route-3
# four registers of the register block in the east band's south hung on a
# leaf whose buffer stood in the channel between the south lanes, 160 um
# away (clknet_4_10__leaf_core_clk_regs), and the wire crossed a lane,
# where the top routes north-south only, to 272 ps of slew at TT. In a
# lane, a leaf buffer stood 45 um from its ten registers beside a dummy
# load (clkbuf_3_3_0_u_slot.second_clk, 69.9 ps at TT in lane-route-4).
# A register more than CTS_LEAF_REACH um (Manhattan) from its leaf buffer
# moves to the nearest leaf of the same tree level and root whose buffer
# is within CTS_LEAF_REACH um and under half the old distance, and that
# then drives at most CTS_REACH_SINKS registers; a leaf whose buffer then
# still stands over CTS_LEAF_REACH um from the centre of its registers is
# moved there with its dummy loads.
proc leaf_root {net} {
  # the clock net above the chain of buffers that ends at this leaf, and
  # the number of buffers in that chain
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
      return [list [$net getName] $depth]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list [$net getName] $depth]
}

proc is_register_clock {term} {
  return [expr {[[$term getMTerm] getName] eq "CLK" \
    && [string match "*DF*" [[[$term getInst] getMaster] getName]]}]
}

# ---------------------------------------------------------------- repeater leaves
# The builder's wire repair (-repair_clock_nets) cuts a long leaf net with
# a repeater (wire*), so the registers behind it are clocked one buffer
# later than the rest of their tree; the far-sink moves below then keep
# them at that depth. In top-route-8, wire5613 hung behind the leaf buffer
# clkbuf_4_11_0_core_clk_regs in the middle of the die, next to eleven
# registers of the east band 186 um away, and u_egress.result_sent, on a
# port path, was clocked 93.8 ps after the mean of the port registers at
# SS (94.8 ps in the repeater and its wire), against 62.5 ps (clocks check).
# Every register behind such a repeater is hung at the leaf level again:
# on the nearest leaf buffer of that level and root within CTS_LEAF_REACH
# um that drives fewer than CTS_REACH_SINKS registers, or else, in groups
# of at most CTS_LEAF_REACH um span, on a copy of the leaf buffer above the
# repeater at the group's centre, driven from the input net of the leaf of
# that level whose driver stands nearest. Repeaters, and then buffers,
# left without a load (dummy loads aside) are removed with their nets.
# The lanes' trees have no such repeater, so there this step does nothing.
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

proc is_repeater {inst} {
  return [expr {$inst ne "" && [string match "wire*" [$inst getName]] \
    && [string match "BUF*" [[$inst getMaster] getName]]}]
}

if {[info exists ::env(CTS_LEAF_REACH)] && $::env(CTS_LEAF_REACH) ne ""} {
  set rep_reach [expr {round($::env(CTS_LEAF_REACH) * $micron)}]
  # leaves of the tree: nets with register clock pins driven by a buffer
  # that is not a repeater, by (root, depth)
  set level_leaves [dict create]
  set repeater_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
      continue
    }
    set registers 0
    foreach term [$net getITerms] {
      if {![$term isOutputSignal] && [is_register_clock $term]} {
        incr registers
      }
    }
    if {$registers == 0} {
      continue
    }
    if {[is_repeater $driver]} {
      lappend repeater_nets $net
    } else {
      lassign [$driver getLocation] dx dy
      set input [[$driver findITerm A] getNet]
      dict lappend level_leaves [leaf_root $net] [list $net $driver $dx $dy $input $registers]
    }
  }
  set rehung 0
  set rep_copies 0
  set rep_index 0
  set removed 0
  foreach net $repeater_nets {
    # the leaf buffer above the chain of repeaters
    set tree_buffer [net_driver $net]
    while {[is_repeater $tree_buffer]} {
      set tree_buffer [net_driver [[$tree_buffer findITerm A] getNet]]
    }
    if {$tree_buffer eq "" || ![string match "BUF*" [[$tree_buffer getMaster] getName]]} {
      puts "cts: registers of [$net getName] stay behind their repeater (no leaf buffer above it)"
      continue
    }
    set level [leaf_root [[$tree_buffer findITerm Y] getNet]]
    set leaves [expr {[dict exists $level_leaves $level] ? [dict get $level_leaves $level] : {}}]
    set left {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] || ![is_register_clock $term]} {
        continue
      }
      lassign [[$term getInst] getLocation] sx sy
      set best -1
      set best_distance [expr {$rep_reach + 1}]
      set index 0
      foreach leaf $leaves {
        lassign $leaf lnet ldriver lx ly linput lcount
        set d [expr {abs($sx - $lx) + abs($sy - $ly)}]
        if {$lcount < $::env(CTS_REACH_SINKS) && $d < $best_distance} {
          set best $index
          set best_distance $d
        }
        incr index
      }
      if {$best < 0} {
        lappend left [list [[$term getInst] getName] $sx $sy $term]
        continue
      }
      set leaf [lindex $leaves $best]
      $term disconnect
      $term connect [lindex $leaf 0]
      set leaves [lreplace $leaves $best $best [lreplace $leaf 5 5 [expr {[lindex $leaf 5] + 1}]]]
      puts "cts: [[$term getInst] getName] from behind repeater [[net_driver $net] getName]\
        to leaf [[lindex $leaf 0] getName] ([format %.1f [expr {double($best_distance) / $micron}]] um)"
      incr rehung
    }
    if {[llength $left] > 0} {
      foreach part [split_sinks $left [llength $left] $rep_reach] {
        set px 0
        set py 0
        foreach sink $part {
          set px [expr {$px + [lindex $sink 1]}]
          set py [expr {$py + [lindex $sink 2]}]
        }
        set px [expr {$px / [llength $part]}]
        set py [expr {$py / [llength $part]}]
        set best_input [[$tree_buffer findITerm A] getNet]
        set best_distance ""
        foreach leaf $leaves {
          set input_driver [net_driver [lindex $leaf 4]]
          if {$input_driver eq ""} {
            continue
          }
          lassign [$input_driver getLocation] ix iy
          set d [expr {abs($ix - $px) + abs($iy - $py)}]
          if {$best_distance eq "" || $d < $best_distance} {
            set best_distance $d
            set best_input [lindex $leaf 4]
          }
        }
        incr rep_index
        set copy [odb::dbInst_create $block [$tree_buffer getMaster] "[$tree_buffer getName]_rep$rep_index"]
        set part_net [odb::dbNet_create $block "[[[$tree_buffer findITerm Y] getNet] getName]_rep$rep_index"]
        $part_net setSigType CLOCK
        [$copy findITerm A] connect $best_input
        [$copy findITerm Y] connect $part_net
        foreach sink $part {
          set term [lindex $sink 3]
          $term disconnect
          $term connect $part_net
        }
        $copy setLocation $px $py
        $copy setPlacementStatus PLACED
        puts "cts: [llength $part] registers from behind repeater [[net_driver $net] getName]\
          on [$copy getName], driven from [$best_input getName]"
        incr rep_copies
      }
    }
    # remove repeaters and buffers left without a load, walking up
    set driver [net_driver $net]
    while {$driver ne "" && [string match "BUF*" [[$driver getMaster] getName]]} {
      set out [[$driver findITerm Y] getNet]
      set loads {}
      set dummies {}
      foreach term [$out getITerms] {
        if {[$term isOutputSignal]} {
          continue
        }
        if {[string match "clkload*" [[$term getInst] getName]]} {
          lappend dummies [$term getInst]
        } else {
          lappend loads $term
        }
      }
      if {[llength $loads] > 0 || [llength [$out getBTerms]] > 0} {
        break
      }
      set input [[$driver findITerm A] getNet]
      puts "cts: [$driver getName] removed with [llength $dummies] dummy loads (no load left)"
      foreach dummy $dummies {
        odb::dbInst_destroy $dummy
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $out
      incr removed
      set driver [net_driver $input]
    }
  }
  puts "cts: $rehung registers from behind clock repeaters on leaves of the tree level,\
    $rep_copies leaf buffer copies added, $removed buffers without load removed"
}

set reach_set [expr {[info exists ::env(CTS_LEAF_REACH)] && $::env(CTS_LEAF_REACH) ne ""}]
if {$reach_set} {
  set reach [expr {round($::env(CTS_LEAF_REACH) * $micron)}]
  set leaf_info {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set registers {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } elseif {[is_register_clock $term]} {
        lappend registers $term
      }
    }
    if {$driver eq "" || [llength $registers] == 0 \
        || ![string match "BUF*" [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] dx dy
    dict set leaf_info [$net getName] [list $net $driver $dx $dy [leaf_root $net] [llength $registers]]
  }
  set moved_sinks 0
  foreach name [lsort [dict keys $leaf_info]] {
    lassign [dict get $leaf_info $name] net driver dx dy root
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] || ![is_register_clock $term]} {
        continue
      }
      lassign [[$term getInst] getLocation] sx sy
      set distance [expr {abs($sx - $dx) + abs($sy - $dy)}]
      if {$distance <= $reach} {
        continue
      }
      set best ""
      set best_distance [expr {min($distance / 2, $reach)}]
      foreach other [lsort [dict keys $leaf_info]] {
        lassign [dict get $leaf_info $other] onet odriver ox oy oroot ocount
        if {$other eq $name || $oroot ne $root || $ocount >= $::env(CTS_REACH_SINKS)} {
          continue
        }
        set d [expr {abs($sx - $ox) + abs($sy - $oy)}]
        if {$d < $best_distance} {
          set best $other
          set best_distance $d
        }
      }
      if {$best eq ""} {
        continue
      }
      set target [lindex [dict get $leaf_info $best] 0]
      $term disconnect
      $term connect $target
      dict set leaf_info $best [lreplace [dict get $leaf_info $best] 5 5 \
        [expr {[lindex [dict get $leaf_info $best] 5] + 1}]]
      puts "cts: [[$term getInst] getName] from $name\
        ([format %.1f [expr {double($distance) / $micron}]] um) to $best\
        ([format %.1f [expr {double($best_distance) / $micron}]] um)"
      incr moved_sinks
    }
  }
  # With CTS_SPREAD_SPLIT = 1, a leaf whose registers still span more than
  # CTS_LEAF_REACH um (width plus height), and whose centre falls inside a
  # hardened block or macro, is not moved there: in the top's first tree
  # of this flow, wire5707 drove four registers of the west band and the
  # reset synchroniser in the south channel, 197 um apart, and its buffer,
  # moved to their centre inside a lane, was legalised into the spine. Its
  # registers are cut into groups of at most that span; each group but the
  # first gets a copy of the leaf buffer at its centre, driven from the
  # input net, among those of this root's leaves at the same depth, whose
  # driver stands nearest the group, so that it stays on the same level.
  # Splitting every leaf over that span (centre in a block or not) hung six
  # copies and two ROB macros' clock buffers on one channel net, and the
  # macros' clock came 90 ps later (hold -112.8 ps at the tree), so leaves
  # whose centre lies in the open are moved as before.
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getBBox]
    }
  }
  set spread_split [expr {[info exists ::env(CTS_SPREAD_SPLIT)] && $::env(CTS_SPREAD_SPLIT) eq "1"}]
  set inputs_by_root [dict create]
  foreach name [lsort [dict keys $leaf_info]] {
    lassign [dict get $leaf_info $name] net driver dx dy root
    set input [[$driver findITerm A] getNet]
    set input_driver ""
    foreach term [$input getITerms] {
      if {[$term isOutputSignal]} {
        set input_driver [$term getInst]
      }
    }
    if {$input_driver ne ""} {
      dict lappend inputs_by_root $root [list [$input getName] $input $input_driver]
    }
  }
  set spread_leaves 0
  set spread_buffers 0
  set moved_leaves 0
  foreach name [lsort [dict keys $leaf_info]] {
    lassign [dict get $leaf_info $name] net driver dx dy root
    set sx 0
    set sy 0
    set count 0
    set sinks {}
    foreach term [$net getITerms] {
      if {![$term isOutputSignal] && [is_register_clock $term]} {
        lassign [[$term getInst] getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr count
        lappend sinks [list [[$term getInst] getName] $x $y $term]
      }
    }
    if {$count == 0} {
      continue
    }
    lassign [sink_span $sinks] w h
    set cx [expr {$sx / $count}]
    set cy [expr {$sy / $count}]
    set in_block 0
    foreach box $blocks {
      if {$cx > [$box xMin] && $cx < [$box xMax] && $cy > [$box yMin] && $cy < [$box yMax]} {
        set in_block 1
      }
    }
    if {$spread_split && $w + $h > $reach && $in_block} {
      set parts [split_sinks $sinks [llength $sinks] $reach]
      set part_index 0
      foreach part $parts {
        set px 0
        set py 0
        foreach sink $part {
          set px [expr {$px + [lindex $sink 1]}]
          set py [expr {$py + [lindex $sink 2]}]
        }
        set px [expr {$px / [llength $part]}]
        set py [expr {$py / [llength $part]}]
        if {$part_index == 0} {
          $driver setLocation $px $py
          foreach term [$net getITerms] {
            set inst [$term getInst]
            if {![$term isOutputSignal] && [string match "clkload*" [$inst getName]]} {
              $inst setLocation $px $py
            }
          }
        } else {
          set best_input [[$driver findITerm A] getNet]
          set best_distance ""
          foreach candidate [lsort -unique -index 0 [dict get $inputs_by_root $root]] {
            lassign $candidate input_name input input_driver
            lassign [$input_driver getLocation] ix iy
            set d [expr {abs($ix - $px) + abs($iy - $py)}]
            if {$best_distance eq "" || $d < $best_distance} {
              set best_distance $d
              set best_input $input
            }
          }
          set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_far$part_index"]
          set part_net [odb::dbNet_create $block "[$net getName]_far$part_index"]
          $part_net setSigType CLOCK
          [$copy findITerm A] connect $best_input
          [$copy findITerm Y] connect $part_net
          foreach sink $part {
            set term [lindex $sink 3]
            $term disconnect
            $term connect $part_net
          }
          $copy setLocation $px $py
          $copy setPlacementStatus PLACED
          puts "cts: [llength $part] registers of [$driver getName] (spread\
            [format %.1f [expr {double($w + $h) / $micron}]] um) on [$copy getName],\
            driven from [$best_input getName]"
          incr spread_buffers
        }
        incr part_index
      }
      incr spread_leaves
      continue
    }
    set cx [expr {$sx / $count}]
    set cy [expr {$sy / $count}]
    set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
    if {$distance <= $reach} {
      continue
    }
    $driver setLocation $cx $cy
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![$term isOutputSignal] && [string match "clkload*" [$inst getName]]} {
        $inst setLocation $cx $cy
      }
    }
    puts "cts: leaf buffer [$driver getName] moved\
      [format %.1f [expr {double($distance) / $micron}]] um to its $count registers"
    incr moved_leaves
  }
  puts "cts: $moved_sinks registers moved to a nearer leaf, $moved_leaves leaf buffers\
    moved to their registers (reach $::env(CTS_LEAF_REACH) um)"
  if {$spread_split} {
    puts "cts: $spread_leaves leaves spread over more than $::env(CTS_LEAF_REACH) um\
      around a block split with $spread_buffers added leaf buffers"
  }
}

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

# ---------------------------------------------------------------- far tree loads
# The builder's upper levels stand in the middle of the die, and their nets
# reach the east band with no buffer between. The leaf copies and the SRAM
# clock buffers above load them at the far end: in
# top-route-9 clknet_3_5_0_core_clk_regs drove five leaf copies and four
# SRAM clock buffers 154 to 188 um from its driver, 407 ps of slew at SS
# after extraction against the library's 320 ps (299 ps with placement
# parasitics). A tree net with a buffer load over CTS_TREE_SLEW ps with
# placement parasitics at SS gets its loads farther than CTS_TREE_REACH um
# from its driver on a repeater of the driver's kind, placed at the far load
# nearest the driver, so that the long wire drives one pin.
if {[info exists ::env(CTS_TREE_SLEW)] && $::env(CTS_TREE_SLEW) ne ""} {
  estimate_parasitics -placement
  set tree_reach [expr {round($::env(CTS_TREE_REACH) * $micron)}]
  set tree_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set far {}
    set worst 0.0
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isOutputSignal] || [is_register_clock $term] || [string match "clkload*" [$inst getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance <= $tree_reach} {
        continue
      }
      lappend far [list $term $distance $x $y]
      set slew [get_property [get_pins [$inst getName]/[[$term getMTerm] getName]] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
    if {[llength $far] >= 2 && $worst > $::env(CTS_TREE_SLEW)} {
      lappend tree_nets [list $net $driver [lsort -real -index 1 $far] $worst]
    }
  }
  set tree_index 0
  foreach entry $tree_nets {
    lassign $entry net driver far worst
    incr tree_index
    set repeater [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_tree$tree_index"]
    set far_net [odb::dbNet_create $block "[$net getName]_tree$tree_index"]
    $far_net setSigType CLOCK
    foreach load $far {
      set term [lindex $load 0]
      $term disconnect
      $term connect $far_net
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $far_net
    lassign [lindex $far 0] term distance x y
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    puts "cts: [llength $far] loads of [$net getName] beyond $::env(CTS_TREE_REACH) um\
      ([format %.0f $worst] ps) on [$repeater getName] at\
      ([format %.1f [expr {double($x) / $micron}]], [format %.1f [expr {double($y) / $micron}]]) um"
  }
  puts "cts: $tree_index tree nets with far loads over $::env(CTS_TREE_SLEW) ps on a repeater"
}

# ---------------------------------------------------------------- legalise
legalise
check_placement -verbose
global_connect
write_stage $::env(STAGE_ODB)
