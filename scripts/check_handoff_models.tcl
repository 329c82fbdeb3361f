foreach lib [concat $::env(LIBERTY) $::env(MACRO_LIB)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_spef $::env(SPEF_FILE)

# PORT DELAYS AT THE CLOCK EDGE
# The budgets of the SDC are replaced by zero delays against the same clock, at its
# edge, so that each port's slack gives its arc: the model is written for any budget.
set ::abstract_view 1
set ::budget_clocks {}
foreach command {set_input_delay set_output_delay} {
  rename ::$command ::sdc_$command
  proc ::$command {args} [string map [list @COMMAND@ $command] {
    set index [lsearch -exact $args -clock]
    if {$index < 0} {
      error "MODELS: @COMMAND@ without -clock: $args"
    }
    set clock [lindex $args $index+1]
    foreach port [lindex $args end] {
      dict set ::budget_clocks [get_full_name $port] $clock
    }
  }]
}

read_sdc $::env(SDC_FILE)
foreach command {set_input_delay set_output_delay} {
  rename ::$command {}
  rename ::sdc_$command ::$command
}

# Ports under a path exception are bounded by it rather than by the clock, so they are
# left out. They are read from the SDC's text, since the timer's exception commands do
# not take a wrapper.
set ::excepted {}
set channel [open $::env(SDC_FILE)]
foreach line [split [read $channel] \n] {
  if {![regexp {^\s*set_(false_path|max_delay|min_delay|multicycle_path)\s} $line]} continue
  foreach {match pattern} [regexp -all -inline -- {-(?:from|to)\s+\[get_ports\s+(\{[^\}]*\}|\S+?)\]} $line] {
    foreach port [get_ports [string trim $pattern "{}"]] {
      dict set ::excepted [get_full_name $port] 1
    }
  }
}
close $channel

# The models hold no uncertainty, which the chip's timer adds.
set_clock_uncertainty 0 [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set held {}
dict for {name clock} $::budget_clocks {
  if {$name in $clock_ports} continue
  set port [get_ports $name]
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1} || [dict exists $::excepted $name]} {
    lappend held $name
  } elseif {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}

# PATHS THROUGH
# An output that a data input also reaches has a combinational arc of its own in the
# model (presetn to apb_pready), so its clock-to-output arcs are timed from registers
# alone. The port's slack would take the input's path at the clock edge for them.
set data_inputs [lmap port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} continue
  set port
}]
set through {}
foreach path [find_timing_paths -from $data_inputs -to [all_outputs] -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1] {
  dict set through [get_full_name [get_property $path endpoint]] 1
}
if {[dict size $through]} {
  puts "MODELS: outputs that an input reaches, timed from registers: [join [dict keys $through] {, }]"
}

proc register_slack {port edge delay} {
  set paths [find_timing_paths -from [all_registers -clock_pins] -${edge}_to $port -path_delay $delay \
               -group_path_count 1]
  if {![llength $paths]} {
    return 1e30
  }
  return [get_property [lindex $paths 0] slack]
}

# PORT ARCS
# In ps from the clock's edge at its port, for a rise and a fall at the data port. The
# models give setup and hold with the SDC's derates inside, and clock to output without
# them, since a timer derates the delay arcs of a cell but not its checks. The inputs'
# checks are therefore timed first, and the outputs after the derates are taken off.
set channel [open $::env(ARC_FILE) w]
set arcs 0
set untimed {}
foreach direction {input output} {
  if {$direction eq "output"} {
    unset_timing_derate
  }
  dict for {name clock} $::budget_clocks {
    if {$name in $clock_ports || $name in $held} continue
    set port [get_ports $name]
    if {[get_property $port direction] ne $direction} continue
    set period [get_property [get_clocks $clock] period]
    foreach edge {rise fall} {
      if {$direction eq "output" && [dict exists $through $name]} {
        set late [register_slack $port $edge max]
        set early [register_slack $port $edge min]
      } else {
        set late [get_property $port slack_max_$edge]
        set early [get_property $port slack_min_$edge]
      }
      if {![string is double -strict $late] || ![string is double -strict $early] || $late > 1e20 || $early > 1e20} {
        lappend untimed "$name $edge"
        continue
      }
      # A port that reaches no register shows a slack of zero.
      if {$late == 0 && $early == 0 && ![llength [find_timing_paths -through $port -path_delay min_max]]} {
        lappend untimed "$name $edge"
        continue
      }
      if {$direction eq "input"} {
        puts $channel [format "%s\t%s\tsetup\t%s\t%.3f" $name $clock $edge [expr {$period - $late}]]
        puts $channel [format "%s\t%s\thold\t%s\t%.3f" $name $clock $edge [expr {-$early}]]
      } else {
        puts $channel [format "%s\t%s\tclock_to_output_max\t%s\t%.3f" $name $clock $edge [expr {$period - $late}]]
        puts $channel [format "%s\t%s\tclock_to_output_min\t%s\t%.3f" $name $clock $edge $early]
      }
      incr arcs 2
    }
  }
}
close $channel

puts "MODELS: $arcs port arcs of [dict size $::budget_clocks] ports in $::env(ARC_FILE)"
if {[llength $held]} {
  puts "MODELS: held by case analysis or under an exception, not compared: [join $held {, }]"
}
if {[llength $untimed]} {
  puts "MODELS: no path at [llength $untimed] port edges: [join [lrange $untimed 0 9] {, }]"
}
if {!$arcs} {
  puts "MODELS: FAIL, no port arc timed"
  exit 1
}
