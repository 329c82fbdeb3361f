source [file join $lib_dir eco.tcl]
source [file join $lib_dir patch.tcl]

# START
# The routed and repaired database of the released layout. Every figure below is
# counted against it.
set patch_start [eco_snapshot]
set patch_file eco/idp_top/scan_out.eco
set patch_gates [patch_read $patch_file]
puts "PATCH: [llength $patch_gates] gates from $patch_file"

# LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_global_routing_layer_adjustment $top_signal_layer $top_layer_adjustment

# GATES
global_route -start_incremental -allow_congestion
foreach line $patch_gates {
  lassign $line port master name data enable output enable_port
  lassign [patch_gate_port_driver $port $master $name $data $enable $output $enable_port] gate driver
  puts "PATCH: $name ahead of [$driver getName] on $port"
}
global_connect

# LEGALIZATION
# Every cell of the start is locked in its place, so only the gates move, each to the
# free site nearest its driver.
set returned [eco_legalize $patch_start]
check_placement -verbose
if {$returned} {
  error "PATCH: $returned cells of the start had moved"
}
foreach line $patch_gates {
  set gate [[ord::get_db_block] findInst [lindex $line 2]]
  set port_net [[[ord::get_db_block] findBTerm [lindex $line 0]] getNet]
  set driver [[lindex [$port_net getITerms] 0] getInst]
  lassign [$gate getLocation] gate_x gate_y
  lassign [$driver getLocation] driver_x driver_y
  puts [format "PATCH: %s at (%.3f, %.3f), %.2f um from its driver" [$gate getName] [microns $gate_x] [microns $gate_y] \
    [microns [expr {abs($gate_x - $driver_x) + abs($gate_y - $driver_y)}]]]
}

# INCREMENTAL ROUTE
set patch_nets [eco_touched_nets $patch_start]
set violations [eco_route $patch_nets [report_file drc]]
puts "PATCH: [llength $patch_nets] nets routed again, $violations router violations"
puts "ROUTING: $violations violations after the patch route"
if {$violations} {
  error "ROUTING: $violations violations left by the patch route, listed in [report_file drc]"
}
patch_report_start "after the patch" $patch_start

# REPAIR ROUND
# The flow's own ECO round, with the routed gates extracted, repairs what the gates
# changed.
source [file join flow $::env(BLOCK) eco.tcl]
patch_report_start "after the repair round" $patch_start
puts "PATCH: [llength [eco_touched_nets $patch_start]] nets differ from the start"
