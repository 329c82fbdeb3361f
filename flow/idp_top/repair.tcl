# SCAN ENABLE TREE
# Both modes hold scan_en and test_mode constant, and the timer gives a constant net no
# slew, so repair never sees the buffer tree that carries them. Where a setting asks,
# they are left free here, as in the partition.
if {[info exists repair_scan_ports]} {
  unset_case_analysis [get_ports $repair_scan_ports]
}

# ELECTRICAL REPAIR
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
repair_design

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# LEGALIZATION
buffer_bare_inputs $port_buffer
detailed_placement
check_placement -verbose
check_supply 1

# REPORTS
estimate_parasitics -placement
report_hierarchy_spread
report_timing_summary
report_cell_count
