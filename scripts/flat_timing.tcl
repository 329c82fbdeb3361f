source [file join [file dirname [info script]] .. flow lib design.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set partitions $::env(PARTITIONS)
set failures {}

# INPUTS
foreach name {TOP_NETLIST TOP_SPEF PART_NETLIST PART_SPEF SDC_FILE} {
  if {![file isfile $::env($name)] || ![file size $::env($name)]} {
    puts "FLAT: $mode $corner failed on missing input $::env($name)"
    exit 1
  }
}

# DESIGN
set_thread_count $::env(THREADS)
read_libraries
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
# read_spef -path only reads into a linked hierarchy, so the partitions are kept as modules.
link_design -hier $::env(DESIGN_TOP)

# PARASITICS
# Every instance takes its own copy of the partition's parasitics. The nets that cross an
# instance's edge are summed from both levels' files.
read_spef $::env(TOP_SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(PART_SPEF)
}

# CONSTRAINTS
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# ANNOTATION
# A driver whose net has no other pin (a spare adder output) has no wire to extract and is
# left out of the count.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set pattern {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$}
if {![regexp $pattern $text -> unannotated_count unannotated partial_count partial]} {
  error "FLAT: the parasitic annotation report could not be read"
}
set drivers [lmap line [split $unannotated\n$partial \n] {
  if {[string trim $line] eq ""} continue
  string trim $line
}]
if {[llength $drivers] != $unannotated_count + $partial_count} {
  error "FLAT: the parasitic annotation report lists other drivers than it counts"
}
set floating {}
set missing {}
foreach name $drivers {
  set pin [get_pins $name]
  set others [lsearch -all -inline -not -exact [get_pins -of_objects [get_nets -of_objects $pin]] $pin]
  if {[llength $others]} {
    lappend missing $name
  } else {
    lappend floating $name
  }
}
set channel [open [report_file annotation] w]
puts $channel "Drivers of nets with loads and without parasitics: [llength $missing]"
puts $channel [join $missing \n]
puts $channel "Drivers of nets without loads: [llength $floating]"
puts $channel [join $floating \n]
close $channel
set limit $::env(UNANNOTATED_LIMIT)
puts "FLAT: $mode $corner unannotated nets [llength $missing], limit $limit\
  ([llength $floating] drivers without loads left out)"
if {[llength $missing] > $limit} {
  lappend failures "unannotated nets"
}

# SLACK
set boundary [get_pins -of_objects [get_cells $partitions]]
foreach {check delay} {setup max hold min} {
  set wns [sta::worst_slack -$delay]
  set tns [sta::total_negative_slack -$delay]
  set violators [sta::endpoint_violation_count $delay]
  puts [format "FLAT: %s %s %s wns %.1f tns %.1f violators %d" $mode $corner $check $wns $tns $violators]
  if {$wns < 0} {
    lappend failures "$check slack"
  }
  report_checks -path_delay $delay -group_path_count 20 -fields {slew cap fanout} > [report_file $check]

  set paths [find_timing_paths -through $boundary -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "FLAT: no $check path crosses a partition's edge"
  }
  set worst [lindex $paths 0]
  set start [get_full_name [[$worst startpoint] pin]]
  set end [get_full_name [[$worst endpoint] pin]]
  puts [format "FLAT: %s %s %s boundary wns %.1f from %s to %s" $mode $corner $check \
    [sta::time_sta_ui [$worst slack]] $start $end]
  report_checks -through $boundary -path_delay $delay -group_path_count 20 -fields {slew cap fanout} \
    > [report_file boundary_$check]
}

# CLOCK SPREAD
# Earliest early and latest late arrival of the rising edge.
proc arrival_range {pins} {
  set early_time Inf
  set late_time -Inf
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "FLAT: [get_full_name $pin] has no clock arrival"
    }
    if {$early < $early_time} {
      set early_time $early
      set early_pin $pin
    }
    if {$late > $late_time} {
      set late_time $late
      set late_pin $pin
    }
  }
  return [list $early_time $early_pin $late_time $late_pin]
}

if {[info exists ::env(SPREAD_CLOCK)]} {
  set clock $::env(SPREAD_CLOCK)
  # all_registers leaves out the register files' write clocks, which launch nothing, and
  # returns the APB registers behind the clock mux, which only pclk reaches in func.
  set candidates [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  set macros {}
  foreach library [get_libs *] {
    if {[get_property $library filename] ni [env_list MACRO_LIB]} continue
    foreach cell [get_lib_cells [get_name $library]/*] {
      lappend macros {*}[get_cells -hier -filter "ref_name == [get_name $cell]"]
    }
  }
  foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    if {[get_property $pin is_clock] && $pin ni $candidates} {
      lappend candidates $pin
    }
  }
  set sinks {}
  foreach pin $candidates {
    set clocks [lmap other [get_property $pin clocks] { get_name $other }]
    if {$clock ni $clocks} continue
    if {[llength $clocks] > 1} {
      error "FLAT: [get_full_name $pin] is reached by several clocks ($clocks)"
    }
    lappend sinks $pin
  }

  set groups [dict create hierarchy $sinks]
  foreach instance $partitions {
    dict set groups $instance [lmap pin $sinks {
      if {![string match $instance/* [get_full_name $pin]]} continue
      set pin
    }]
    if {![llength [dict get $groups $instance]]} {
      error "FLAT: $clock reaches no register of $instance"
    }
  }
  set derated [dict map {group pins} $groups { arrival_range $pins }]

  # Skew is judged at the corner's own delays. The 5% derates are charged again in every
  # setup and hold check, so the derated spread is only printed beside it.
  unset_timing_derate
  set nominal [dict map {group pins} $groups { arrival_range $pins }]

  set channel [open [report_file spread] w]
  dict for {group range} $derated {
    lassign $range early_time early_pin late_time late_pin
    lassign [dict get $nominal $group] nominal_early - nominal_late
    set derated_spread [expr {$late_time - $early_time}]
    set limit [expr {$group eq "hierarchy" ? $::env(SPREAD_LIMIT) : $::env(PARTITION_SPREAD_LIMIT)}]
    set spread [expr {$nominal_late - $nominal_early}]
    puts [format "SPREAD: %s %s %.1f to %.1f ps, skew %.1f ps, limit %s (%.1f ps with derates)" \
      $corner $group $nominal_early $nominal_late $spread $limit $derated_spread]
    puts $channel [format "%s: %d clock pins, with derates earliest %.1f ps at %s, latest %.1f ps at %s" \
      $group [llength [dict get $groups $group]] $early_time [get_full_name $early_pin] \
      $late_time [get_full_name $late_pin]]
    if {$spread > $limit} {
      lappend failures "spread of $group"
    }
  }
  close $channel
}

# VERDICT
foreach failure $failures {
  puts "FLAT: $mode $corner failed on $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "FLAT: $mode $corner passed"
