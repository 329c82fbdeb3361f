source [file join [file dirname [info script]] design.tcl]

set_thread_count $::env(THREADS)
read_libraries
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_FILE)
}

# REPORTS
set ::env(STAGE) timing_$::env(MODE)
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} > [report_file setup]
report_checks -path_delay min -scenes fast -group_path_count 20 -fields {slew cap fanout} > [report_file hold]
report_check_types -violators -max_slew -max_capacitance -max_fanout > [report_file limits]
report_clock_latency > [report_file clocks]
report_clock_skew >> [report_file clocks]

# SUMMARY
puts "TIMING: mode $::env(MODE)"
report_timing_summary
report_clock_spread
set channel [open [report_file limits]]
set limits [llength [lsearch -all [split [read $channel] \n] *VIOLATED*]]
close $channel
puts "TIMING: $limits slew, capacitance or fanout violations"
