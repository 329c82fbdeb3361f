# PARASITICS
read_spef $::env(SPEF_FILE)

# MACRO CLOCK LEAD
# For each macro of the level, the clock's late arrival at its clock pin against that at
# the register which ends its worst read path, at the slow corner. A positive lead means
# that the macro is clocked earlier than the register that its read data feeds.
set masters [env_list MACRO_MASTERS]
set rows {}
foreach master $masters {
  foreach inst [get_cells -hierarchical -quiet -filter "ref_name == $master"] {
    set ends [find_timing_paths -from $inst -path_delay max -group_path_count 1 -scenes slow]
    if {![llength $ends]} {
      error "MACROS: no timed path leaves [get_full_name $inst]"
    }
    set end [lindex $ends 0]
    # The macro's own clock arrival is that of the checks at its inputs.
    set inputs [find_timing_paths -to $inst -path_delay max -group_path_count 1 -scenes slow]
    if {![llength $inputs]} {
      error "MACROS: no timed path reaches [get_full_name $inst]"
    }
    set launch [sta::time_sta_ui [[lindex $inputs 0] target_clk_delay]]
    set capture [sta::time_sta_ui [$end target_clk_delay]]
    lappend rows [list [get_full_name $inst] $master [sta::time_sta_ui [$end slack]] $launch $capture \
      [get_full_name [[$end vertex] pin]]]
  }
}
if {![llength $rows]} {
  error "MACROS: none of $masters is placed"
}
foreach row $rows {
  lassign $row name master slack launch capture endpoint
  puts [format "MACROS: %s %s slack %.1f, clock at the macro %.1f, at %s %.1f, lead %.1f ps" $name $master \
    $slack $launch $endpoint $capture [expr {$capture - $launch}]]
}
