# PARASITICS
# The extracted file serves every scene, in both modes.
read_spef $::env(SPEF_FILE)

# REPORTS
report_checks -path_delay max -scenes {slow shift_slow} -group_path_count 20 -fields {slew cap fanout} > [report_file setup]
report_checks -path_delay min -scenes {fast shift_fast} -group_path_count 20 -fields {slew cap fanout} > [report_file hold]
report_check_types -violators -max_slew -max_capacitance -max_fanout > [report_file limits]
report_clock_latency -include_internal_latency > [report_file clocks]
report_clock_skew >> [report_file clocks]

# SUMMARY
report_hierarchy_spread
report_timing_summary
set channel [open [report_file limits]]
set limits [llength [lsearch -all [split [read $channel] \n] *VIOLATED*]]
close $channel
puts "TIMING: $limits slew, capacitance or fanout violations"
