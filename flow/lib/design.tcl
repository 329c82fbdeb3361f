proc env_list {name} {
  if {![info exists ::env($name)]} {
    return {}
  }
  return $::env($name)
}

# With LIBERTY_FAST given, the session times the slow and the fast corner together, so
# that repairs see hold at both. The macros have one view, which serves both corners.
proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat [env_list CELL_LEF] [env_list MACRO_LEF]] {
    read_lef $lef
  }
  if {![llength [env_list LIBERTY_FAST]]} {
    foreach lib [concat [env_list LIBERTY] [env_list MACRO_LIB]] {
      read_liberty $lib
    }
    return
  }
  define_corners slow fast
  foreach lib [concat [env_list LIBERTY] [env_list MACRO_LIB]] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat [env_list LIBERTY_FAST] [env_list MACRO_LIB]] {
    read_liberty -corner fast $lib
  }
}

proc open_input {input} {
  if {[file extension $input] eq ".v"} {
    read_verilog $input
    link_design $::env(DESIGN_TOP)
  } else {
    read_db $input
  }
}

# Reads an SDC file and fails on any query in it that matches nothing. OpenSTA only warns
# about those, and a constraint on a missing object silently constrains nothing.
proc read_constraints {file} {
  set ::unmatched_queries {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach space {:: ::sta::} {
    foreach query $queries {
      if {[info commands $space$query] eq ""} continue
      rename $space$query ${space}plain_$query
      proc $space$query {args} [string map [list @QUERY@ ${space}plain_$query] {
        set found [@QUERY@ {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
          lappend ::unmatched_queries [concat [namespace tail [lindex [info level 0] 0]] $args]
        }
        return $found
      }]
    }
  }

  set failed [catch {read_sdc $file} message]

  foreach space {:: ::sta::} {
    foreach query $queries {
      if {[info commands ${space}plain_$query] eq ""} continue
      rename $space$query {}
      rename ${space}plain_$query $space$query
    }
  }
  if {$failed} {
    error $message
  }
  if {[llength $::unmatched_queries]} {
    error "CONSTRAINTS: queries in $file match nothing: [join $::unmatched_queries {; }]"
  }
}

proc stage_file {suffix} {
  return [file join $::env(BUILD_DIR) $::env(STAGE)$suffix]
}

proc report_file {name} {
  file mkdir [file join $::env(BUILD_DIR) reports]
  return [file join $::env(BUILD_DIR) reports $::env(STAGE).$name]
}

proc save_stage {} {
  write_db [stage_file .odb]
  write_def [stage_file .def]
  write_verilog [stage_file .v]
}

# Instances whose master matches the pattern, sorted by name.
proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDefUnits]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDefUnits])}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Cells of the netlist, without taps and other physical cells, and their area.
proc report_cell_count {} {
  set cells 0
  set area 0.0
  set macro_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [master_area $master]}]
    } elseif {![$master isEndCap] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      incr cells
      set area [expr {$area + [master_area $master]}]
    }
  }
  puts [format "CELLS: %d cells of %.1f um2, macros %.1f um2" $cells $area $macro_area]
}

# Logic cells by threshold voltage, and the utilization of the core by cells, taps and
# macros, fill left out.
proc report_cell_mix {} {
  set block [ord::get_db_block]
  set counts {R 0 L 0 SL 0}
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + [master_area $master]}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set core [$block getCoreArea]
  set utilization [expr {100 * $used / ([microns [$core dx]] * [microns [$core dy]])}]
  puts [format "CELLS: %d logic cells, RVT %.1f%%, LVT %.1f%%, SLVT %.1f%%, utilization %.1f%%" $total \
    [expr {100.0 * [dict get $counts R] / $total}] [expr {100.0 * [dict get $counts L] / $total}] \
    [expr {100.0 * [dict get $counts SL] / $total}] $utilization]
}

proc report_timing_summary {} {
  set file [report_file timing]
  report_worst_slack -max > $file
  report_tns >> $file
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} >> $file
  report_design_area >> $file
  if {[llength [sta::scenes]] == 1} {
    puts "TIMING: worst setup slack [format %.1f [sta::worst_slack -max]], TNS [format %.1f [sta::total_negative_slack -max]]"
    return
  }
  report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} >> $file
  foreach scene [sta::scenes] {
    set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
    puts [format "TIMING: %s setup slack %.1f, hold slack %.1f" [$scene name] $setup $hold]
  }
  puts "TIMING: setup TNS [format %.1f [sta::total_negative_slack -max]], hold TNS [format %.1f [sta::total_negative_slack -min]]"
}

# Earliest and latest arrival at the clock pins of registers and macros, derates included,
# at each corner.
proc report_clock_spread {} {
  foreach scene [sta::scenes] {
    with_output_to_variable report { report_clock_latency -scenes [$scene name] }
    if {[regexp {([-\d.]+)\s+([-\d.]+) latency\s+([-\d.]+) skew} $report -> early late spread]} {
      puts [format "CLOCKS: %s latency %.1f to %.1f ps, spread %.1f ps" [$scene name] $early $late $spread]
    }
  }
}

# Loads of a port's net and of the buffer tree behind it, by depth.
proc report_net_fanout {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set depth 0
  while {$net ne "NULL"} {
    set loads [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    set buffers [lmap iterm $loads {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
      set iterm
    }]
    puts "FANOUT: $port level $depth: [llength $loads] loads, [llength $buffers] buffers"
    if {![llength $buffers]} break
    set net [[[[lindex $buffers 0] getInst] findITerm Y] getNet]
    incr depth
  }
}
