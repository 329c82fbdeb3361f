# CLOCK TREE
# The tree builder spends skew on timing unless -max_skew bounds it. -max_sink_slew sets the
# slew that it aims at on register clock pins.
proc clock_tree_limits {max_skew max_sink_slew} {
  return [list -max_skew $max_skew -max_sink_slew $max_sink_slew]
}
