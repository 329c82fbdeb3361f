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
