source [file join [file dirname [info script]] .. flow lib clock.tcl]

# PARASITICS
read_spef $::env(SPEF_FILE)

# MACRO CLOCK LEAD
# For each read clock pin of the level's macros, the clock's late arrival there against
# that at the register which ends its worst read path, at the slow corner, from
# macro_clock_lead. A positive lead means that the macro is clocked earlier than the
# register that its read data feeds. The worst read path is given too, since a table's
# ends at its own write data. With a floor set, a lead below it fails the check.
set masters [env_list MACRO_MASTERS]
set floor [env_list MACRO_LEAD_FLOOR]
set rows 0
set lagging {}
foreach master $masters {
  foreach inst [get_cells -hierarchical -quiet -filter "ref_name == $master"] {
    set name [get_full_name $inst]
    foreach {clock_pin data_pins} {clk addr_in* rclk raddr_in*} {
      if {![llength [get_pins -quiet $name/$clock_pin]]} continue
      set worst [find_timing_paths -from [get_pins $name/$clock_pin] -path_delay max -group_path_count 1 -scenes slow]
      if {![llength $worst]} {
        error "MACROS: no timed path leaves $name/$clock_pin"
      }
      set worst [lindex $worst 0]
      set lead [macro_clock_lead $name $clock_pin $data_pins -scenes slow]
      if {![llength $lead]} {
        error "MACROS: no register takes the read data of $name/$clock_pin"
      }
      lassign $lead lead register
      puts [format "MACROS: %s/%s %s worst read %.1f ps to %s, lead %.1f ps over %s" $name $clock_pin $master \
        [sta::time_sta_ui [$worst slack]] [get_full_name [[$worst vertex] pin]] $lead $register]
      incr rows
      if {$floor ne "" && $lead < $floor} {
        lappend lagging $name/$clock_pin
      }
    }
  }
}
if {!$rows} {
  error "MACROS: none of $masters is placed"
}
if {$floor ne ""} {
  if {[llength $lagging]} {
    error "MACROS: fail, [llength $lagging] of $rows clock pins lead by less than $floor ps: [join $lagging {, }]"
  }
  puts "MACROS: pass, all $rows clock pins lead by $floor ps or more"
}
