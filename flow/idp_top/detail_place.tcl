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
report_cell_count

# UTILIZATION
report_utilization

# PARTITION PORTS
# The broadcast bus and the verdict return cross the L to the far arm, so
# the worst path into and out of each partition is reported on its own.
set block [ord::get_db_block]
set file [report_file partitions]
set report [open $file w]
foreach inst [instances_of $partition_master] {
  set name [$inst getName]
  set inbound [find_timing_paths -to [get_pins $name/*] -sort_by_slack -group_path_count 1]
  set outbound [find_timing_paths -from [get_pins $name/*] -sort_by_slack -group_path_count 1]
  set line [format "PARTITION: %s worst slack in %.1f, out %.1f" $name \
    [get_property [lindex $inbound 0] slack] [get_property [lindex $outbound 0] slack]]
  puts $line
  puts $report $line
}
close $report
report_checks -to [get_pins u_part*/bc_*] -group_path_count 10 >> $file
