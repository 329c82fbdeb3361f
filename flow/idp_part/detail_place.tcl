# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
improve_placement
check_placement -verbose

# CHECKS
check_constraints
check_macros
check_supply 1

# REPORTS
report_net_fanout $scan_enable
write_chain_report [report_file chains] [trace_scan_chains $scan_chains $scan_in $scan_out]
estimate_parasitics -placement
report_timing_summary
