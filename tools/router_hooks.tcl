# CLOCK TREE
# The tree builder spends skew on timing unless -max_skew bounds it. -max_sink_slew sets the
# slew that it aims at on register clock pins.
proc clock_tree_limits {max_skew max_sink_slew} {
  return [list -max_skew $max_skew -max_sink_slew $max_sink_slew]
}

# REPAIR
# The repairs also buffer nets into and over hardened blocks against crosstalk, which no
# limit of this design asks for. On the top's global routes that took over 9,000 buffers.
proc skip_crosstalk_repair {} {
  set_signoff_parts -noise_cures 0
}

# HOLD REPAIR
# Hold repair before the ECO stage keeps no slack in hand at ends that already meet the
# margin. On the partition's global routes that padding took about 700 buffers (65 um2),
# more than its spare cells take, and the ECO stage mends the few ends that extraction
# puts under the margin.
proc hold_repair_options {} {
  return {-hold_missed_only}
}

# ECO
# Repairs on a routed layout move no cell to shorten wires and place nothing again, and hold
# repair keeps no slack in hand at ends that meet the margin, so that few nets need new
# wires. With that slack kept, the partition's seven ends under the margin took 678 buffers.
proc eco_repair_options {kind} {
  set options {-skip_cell_moves -skip_placing_again}
  if {$kind eq "hold"} {
    lappend options -hold_missed_only
  }
  return $options
}
