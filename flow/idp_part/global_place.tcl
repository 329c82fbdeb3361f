# PORT BUFFERS
buffer_ports

# FIRST PLACEMENT
global_placement -timing_driven -density 0.6

# SCAN CHAINS
stitch_scan_chains $scan_chains $scan_in $scan_out $sync_first_stage $scan_out_buffer

# PLACEMENT WITH CHAINS
global_placement -timing_driven -density 0.6 -incremental

# SPARES
place_spare_groups $spare_pitch $spare_aim $macro_halo $spare_mix $spare_dense $spare_clock

# CHECKS
check_constraints
check_macros
check_supply

# REPORTS
write_chain_report [report_file chains] [trace_scan_chains $scan_chains $scan_in $scan_out]
estimate_parasitics -placement
report_timing_summary

# EVERY MODE
foreach sdc [env_list MODE_SDC] {
  read_constraints $sdc
  check_constraints
}
