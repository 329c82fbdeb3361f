# TREE
# The SRAM clock pins stay on the clock net. The tree builder then balances them with the
# registers, and taking them off the net and hanging them on a register leaf afterwards
# clocked one send buffer 130 ps late.
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -clock $clock_layers
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  {*}[clock_tree_limits $max_skew $max_sink_slew]

# SMALL CLOCK NETS
# The tree builder can leave a gated clock of ten registers or fewer with no buffer, which
# sign-off counts as a clock without a tree. A gate that drives more on its own has been
# sized for it and is left alone.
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
report_clock_latency > [report_file skew]
report_clock_skew >> [report_file skew]
report_clock_spread
report_timing_summary
