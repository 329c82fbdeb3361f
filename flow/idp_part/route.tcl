# LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# GLOBAL ROUTE
global_route -congestion_report_file [report_file congestion]

# REPAIR ON GLOBAL ROUTES
unset_case_analysis [get_ports $scan_mode_ports]
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
global_route -start_incremental
detailed_placement
global_route -end_incremental

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this check finds nothing on ASAP7.
puts "ROUTING: [check_antennas -report_file [report_file antenna]] antenna violations on global routes"

# DETAILED ROUTE
detailed_route -output_drc [report_file drc] -droute_end_iter 64 -verbose 1
set violations [route_violations [report_file drc]]
puts "ROUTING: $violations violations after detailed route"
puts "ROUTING: [check_antennas -report_file [report_file antenna]] antenna violations"
if {$violations} {
  error "ROUTING: $violations violations left by the router, listed in [report_file drc]"
}

# REPORTS
estimate_parasitics -global_routing
report_timing_summary
