source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] .. lib clock.tcl]

# MACRO CLOCKS
# Each macro is clocked ahead of the registers that its read data feeds. The lead is
# timed at placement and aimed at 10 ps, since routing took up to 6 ps off it.
lead_macro_clocks [list $staging_master $bank_master] 10.0 $clock_buffers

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
