source [file join $lib_dir eco.tcl]
source [file join $lib_dir metal_eco.tcl]

# CHANGES
# ECO_CHANGES names another change file, for the planted cases.
set changes_file [expr {[env_list ECO_CHANGES] ne "" ? $::env(ECO_CHANGES) : "eco/idp_top/changes.txt"}]
set records [metal_eco_read $changes_file]
set taken [metal_eco_check $records $spare_reach $spare_clock]
puts "ECO: $changes_file, [dict size $taken] spares taken, [llength [lsearch -all -index 1 $records make]] pins made, [llength [lsearch -all -index 1 $records break]] broken"
dict for {spare served} $taken {
  puts "ECO: takes $spare ([[[[ord::get_db_block] findInst $spare] getMaster] getName]) for $served"
}
if {[env_list ECO_CHECK_ONLY] eq "1"} {
  return
}

# TIMING BEFORE
set spef [stage_file .spef]
eco_read_extracted $spef {}
set endpoints [metal_eco_endpoints $records]
metal_eco_report_timing before $endpoints

# CHANGE
# Cells stay as they are: only the changed nets are routed again.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_global_routing_layer_adjustment $top_signal_layer $top_layer_adjustment
global_route -start_incremental -allow_congestion
set nets [metal_eco_apply $records]
set violations [eco_route $nets [report_file drc]]
puts "ECO: [llength $nets] nets routed again, $violations router violations"
puts "ROUTING: $violations violations after the ECO route"
puts "ROUTING: [check_antennas -report_file [report_file antenna]] antenna violations"
if {$violations} {
  error "ROUTING: $violations violations left by the ECO route, listed in [report_file drc]"
}

# TIMING AFTER
eco_read_extracted $spef {}
metal_eco_report_timing after $endpoints
check_placement -verbose
check_supply 1

# REPORTS
report_cell_count
report_spares
report_timing_summary
