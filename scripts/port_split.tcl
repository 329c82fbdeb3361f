# PARASITICS
read_spef $::env(SPEF_FILE)

# CYCLE SPLIT AT THE PARTITION PORTS
# For each group of a partition's ports, the part of the cycle that the top takes at the
# slow corner, counted from the partition's reference clock: the clock at its clk pin plus
# its own mean insertion delay. An input's figure is its data's arrival at the pin after
# that clock, and an output's is the period less the time from that clock to the latest
# arrival that the top allows at the pin. The partition's outside delay of the group must
# cover its figure.
set period [sta::time_sta_ui [[get_clocks clk] period]]
set insertion $::env(PARTITION_INSERTION_PS)

# The arrival at a pin on the worst path through it, the path's slack and its launch
# and capture clock arrivals, read from the path's report.
proc pin_timing {pin_name} {
  with_output_to_variable report {
    report_checks -through [get_pins $pin_name] -path_delay max -scenes slow -digits 3
  }
  set arrival ""
  set slack ""
  set clocks {}
  foreach line [split $report \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[lrange $fields 2 end] eq {clock network delay (propagated)}} {
      lappend clocks [lindex $fields 0]
    }
    if {[llength $fields] >= 4 && [lindex $fields 3] eq $pin_name && [string is double -strict [lindex $fields 1]]} {
      set arrival [lindex $fields 1]
    }
    if {[lrange $fields 1 end] eq {slack (MET)} || [lrange $fields 1 end] eq {slack (VIOLATED)}} {
      set slack [lindex $fields 0]
    }
  }
  if {$arrival eq "" || $slack eq "" || [llength $clocks] != 2} {
    error "SPLIT: no arrival, slack or clock arrivals at $pin_name in its path's report"
  }
  return [list $arrival $slack {*}$clocks]
}

set worst {}
foreach partition [env_list PARTITIONS] {
  foreach group [env_list PORT_GROUPS] {
    foreach pin [get_pins $partition/$group] {
      set name [get_full_name $pin]
      if {![llength [find_timing_paths -through $pin -path_delay max -group_path_count 1 -scenes slow]]} continue
      lassign [pin_timing $name] arrival slack launch capture
      # The partition's clock pin captures its inputs and launches its outputs.
      if {[get_property $pin direction] eq "input"} {
        set figure [expr {$arrival - ($capture + $insertion)}]
        set side in
      } else {
        set figure [expr {$period + $launch + $insertion - ($arrival + $slack)}]
        set side out
      }
      if {![dict exists $worst $group $side] || $figure > [lindex [dict get $worst $group $side] 0]} {
        dict set worst $group $side [list $figure $name]
      }
    }
  }
}
if {![dict size $worst]} {
  error "SPLIT: no port of [env_list PORT_GROUPS] is timed"
}
dict for {group sides} $worst {
  dict for {side entry} $sides {
    lassign $entry figure name
    puts [format "SPLIT: %-12s %-3s %6.1f ps at %s" $group $side $figure $name]
  }
}
