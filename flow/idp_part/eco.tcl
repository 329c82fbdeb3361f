source [file join $lib_dir eco.tcl]

# SCAN PATHS
unset_case_analysis [get_ports $scan_mode_ports]

# MARGINS
# ECO_SETUP_MARGIN and ECO_HOLD_MARGIN replace the flow's margins for a trial run.
set eco_setup_margin [expr {[env_list ECO_SETUP_MARGIN] ne "" ? $::env(ECO_SETUP_MARGIN) : $setup_margin}]
set eco_hold_margin [expr {[env_list ECO_HOLD_MARGIN] ne "" ? $::env(ECO_HOLD_MARGIN) : $hold_margin}]

# ROUTED TIMING
set spef [stage_file .spef]
eco_read_extracted $spef {slow fast}
eco_port_references slow fast
set before [eco_figures $eco_setup_margin $eco_hold_margin]
eco_report_figures before $before $eco_setup_margin $eco_hold_margin
puts "ECO: before, [eco_router_violations [report_file drc]] router violations"

set classes [eco_classes $before]
if {![llength $classes]} {
  puts "ECO: nothing to fix, the routed database is written unchanged"
  report_timing_summary
  return
}

# LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# ROUNDS
# Repairs see no wires on the nets they change until the next extraction, so a round can
# fall a few ps short. Up to three rounds are run while anything is left and a round
# changes something.
set figures $before
for {set round 1} {$round <= 3 && [llength $classes]} {incr round} {
  puts "ECO: round $round, repairs for [join $classes {, }]"
  set snapshot [eco_snapshot]
  global_route -start_incremental

  # ELECTRICAL REPAIR
  if {[llength [lsearch -all -inline -regexp $classes {slew|capacitance|fanout}]]} {
    set step [eco_snapshot]
    repair_design
    eco_report_changes "slew, capacitance and fanout repair" $step
  }

  # TIMING REPAIR
  # Repairs keep every cell where it stands, since each moved cell costs its nets' wires.
  if {"setup" in $classes} {
    set step [eco_snapshot]
    repair_timing -setup -setup_margin $eco_setup_margin {*}[eco_repair_options setup]
    eco_report_changes "setup repair" $step
  }
  if {"hold" in $classes} {
    set step [eco_snapshot]
    repair_timing -hold -hold_margin $eco_hold_margin {*}[eco_repair_options hold]
    # A buffer goes only before an endpoint with 50 ps of setup slack to spare.
    puts "ECO: [eco_buffer_hold_endpoints $eco_hold_margin BUFx2_ASAP7_75t_R 50] buffers before hold endpoints that repair left"
    eco_report_changes "hold repair" $step
  }

  # LEGALIZATION
  set returned [eco_legalize $snapshot]
  check_placement -verbose

  # INCREMENTAL ROUTE
  set nets [eco_touched_nets $snapshot]
  set violations [eco_route $nets [report_file drc]]
  puts "ECO: $returned moved cells returned, [llength $nets] nets routed again, $violations router violations"
  puts "ROUTING: $violations violations after the ECO route"
  puts "ROUTING: [check_antennas -report_file [report_file antenna]] antenna violations"
  if {$violations} {
    error "ROUTING: $violations violations left by the ECO route, listed in [report_file drc]"
  }
  if {![llength $nets]} {
    puts "ECO: round $round changed nothing, so it is the last"
    break
  }

  # EXTRACTED TIMING
  eco_read_extracted $spef {slow fast}
  eco_port_references slow fast
  set figures [eco_figures $eco_setup_margin $eco_hold_margin]
  eco_report_figures "after round $round" $figures $eco_setup_margin $eco_hold_margin
  set classes [eco_classes $figures]
}
eco_report_left $figures $eco_setup_margin $eco_hold_margin

# REPORTS
report_timing_summary
report_cell_count
