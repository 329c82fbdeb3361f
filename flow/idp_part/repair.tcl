# SCAN PATHS
# The functional SDC holds scan_en and test_mode at 0, which switches the scan inputs of the
# flops off. They are left free here, so that the shift paths get their hold buffers too.
unset_case_analysis [get_ports $scan_mode_ports]

# ELECTRICAL REPAIR
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
repair_design

# TIMING REPAIR
# Hold repair pads no end that meets the margin, which leaves room for the spare cells.
# The ECO stage mends the ends that extraction puts under it.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]

# LEGALIZATION
detailed_placement
check_placement -verbose
check_supply 1

# REPORTS
estimate_parasitics -placement
report_clock_spread
report_timing_summary
report_cell_count
