# ============================================================================
# flat_offset.tcl : the offset between the top's and flat timing's clock
#                   reference for the port budgets (specification 9.4, 9.5)
# ============================================================================

# Flat timing counts the port budgets from the register nearest the mean
# core_clk arrival of the whole design, lanes included, and the top from the
# one nearest its own registers' mean. The lanes' registers are clocked
# earlier, so the flat reference is earlier by about
#   arrival(top reference register) - mean(top and lane registers)
# which a core_clk input port loses in hold at FF and a core_clk output port
# in setup at SS. The lanes have no cfg_clk register.

proc corner_arrival {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [expr {[dict get $times core_clk $corner] * 1e12}]
}

# Returns a dict: top_mean, top_count, top_reference, flat_mean, count and
# offset (ps, never below 0), at the corner named as the timer names it
# (slow or fast), with the lane's register count and mean latency from the
# view step's clock file of that corner.
proc flat_clock_offset {corner clock_file} {
  lassign [::clock_arrival::measure core_clk] clock_name top_pins top_means
  set top_count [dict size $top_pins]
  if {$top_count == 0 || ![dict exists $top_means $corner]} {
    error "flat offset: no propagated core_clk registers at corner $corner"
  }
  set top_mean [expr {[dict get $top_means $corner] * 1e12}]
  set reference [lindex [at_mean_arrival core_clk] end]
  set top_reference [corner_arrival $reference $corner]
  set lane_count 0
  set lane_mean 0.0
  set file [open $clock_file]
  foreach line [split [read $file] "\n"] {
    if {[lindex $line 0] eq "core_clk"} {
      lassign $line clock_name lane_count lane_mean
    }
  }
  close $file
  if {$lane_count == 0} {
    error "flat offset: no core_clk registers in $clock_file"
  }
  set sum [expr {$top_count * $top_mean}]
  set count $top_count
  set lanes [get_pins -of_objects [get_cells -filter "ref_name == jpb_lane"] -filter "name == core_clk"]
  if {[llength $lanes] == 0} {
    error "flat offset: no lane core_clk pin"
  }
  foreach lane_pin $lanes {
    set sum [expr {$sum + $lane_count * ([corner_arrival $lane_pin $corner] + $lane_mean)}]
    incr count $lane_count
  }
  set flat_mean [expr {$sum / $count}]
  return [dict create top_mean $top_mean top_count $top_count top_reference $top_reference \
    flat_mean $flat_mean count $count offset [expr {max(0.0, $top_reference - $flat_mean)}]]
}
