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
