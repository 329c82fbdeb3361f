# TREE
# The partitions' clock pins stay on the net with the registers and SRAM clock
# pins. Their timing model gives the partition's own insertion delay, which the
# tree builder counts, so their registers are balanced with the top's.
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -clock $clock_layers
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  {*}[clock_tree_limits $max_skew $max_sink_slew]

# SMALL CLOCK NETS
# As in the partition, a gate of ten registers or fewer that the tree builder
# left without a buffer gets one, so that sign-off finds a tree behind it.
foreach inst [instances_of ICG*] {
  set net [[$inst findITerm GCLK] getNet]
  set sinks 0
  set buffered 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr sinks
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered && $sinks <= 10} {
    insert_buffer -buffer_cell [lindex $clock_buffers 0] -net [$net getName] \
      -buffer_name [$inst getName]_leaf -net_name [$net getName]_leaf
  }
}

# LEGALIZATION
detailed_placement
check_placement -verbose
check_supply 1

# REPORTS
estimate_parasitics -placement
report_clock_latency -include_internal_latency > [report_file skew]
report_clock_skew >> [report_file skew]
report_clock_spread
report_hierarchy_spread
report_timing_summary
