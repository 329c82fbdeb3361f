# EXTRACTED TIMING
# Extracts the routed wires and reads them for timing. With corners given, the file is read
# once for each of them, or the fast corner keeps the slow corner's hold.
proc eco_read_extracted {spef corners} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  if {![llength $corners]} {
    read_spef $spef
    return
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# PORT BUDGETS
# The SDC resolved its reference pins as the stage read it, before any extraction, on the
# register nearest the mean over both corners at once. Sign-off resolves them at each
# corner alone on its own extraction. Every port delay with a reference pin is set again
# here from the register nearest the mean on the extraction just read: -max delays at the
# setup corner and -min delays at the hold corner, where each of them binds.
proc eco_port_references {setup_corner hold_corner} {
  set file [report_file port_budgets.sdc]
  write_sdc $file
  set channel [open $file]
  set lines [lsearch -all -inline -regexp [split [read $channel] \n] {^set_(input|output)_delay .*-reference_pin}]
  close $channel

  set reference [dict create]
  set seen [dict create]
  foreach line $lines {
    regexp {get_clocks \{([^\}]+)\}} $line -> clock
    set side [expr {[string match "* -min *" $line] ? "min" : "max"}]
    if {![dict exists $reference $clock]} {
      set found [eco_clock_arrivals $clock]
      foreach {bound corner} [list max $setup_corner min $hold_corner] {
        if {![dict exists $found $corner]} {
          error "ECO: $clock reaches no register at $corner, so its port budgets have no reference"
        }
        set pins [dict get $found $corner]
        set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
        set ranked [lsort -real -index 0 [lsort -index 1 [lmap {pin time} $pins {
          list [expr {abs($time - $mean)}] $pin
        }]]]
        dict set reference $clock $bound [lindex $ranked 0 1]
        puts [format "ECO: %s -%s port budgets count from %s, %.2f ps off the mean at %s" $clock $bound \
          [lindex $ranked 0 1] [lindex $ranked 0 0] $corner]
      }
    }
    # A delay set again with -add_delay would keep the old reference beside the new one, so
    # the first delay of each port and bound replaces it.
    regexp {get_ports \{([^\}]+)\}} $line -> port
    if {![dict exists $seen $port $side]} {
      regsub { -add_delay} $line {} line
      dict set seen $port $side 1
    }
    regsub {(-reference_pin \[get_pins \{)[^\}]+} $line "\\1[dict get $reference $clock $side]" line
    eval $line
  }
  puts "ECO: [llength $lines] port delays set again from the extracted clock arrivals"
}

# {corner {register clock pin, arrival}}, measured by the procs of sign-off's budget script,
# so that the registers and their arrivals are the ones it ranks. The script defines one
# set of procs for OpenSTA and another for timers that lack its inner commands.
proc eco_clock_arrivals {clock} {
  set found [dict create]
  if {[info commands ::clock_arrival::sinks] ne ""} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      dict for {pin time} $pins {
        dict set found $corner [get_full_name $pin] $time
      }
    }
    return $found
  }
  lassign [::clock_arrival::measure $clock] name pins
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict set found $corner [get_full_name $pin] [sta::time_sta_ui $time]
    }
  }
  return $found
}

# Endpoints whose slack is under the margin, each counted once over all scenes.
proc eco_endpoints_under {delay margin} {
  set pins {}
  foreach path [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_full_name [$path pin]]
  }
  return [lsort -unique $pins]
}

proc eco_limit_violations {check} {
  with_output_to_variable report { report_check_types -violators -$check }
  return [llength [lsearch -all [split $report \n] *VIOLATED*]]
}

# Slack of every scene, the endpoints under each margin and the limit violations.
proc eco_figures {setup_margin hold_margin} {
  set figures [dict create]
  foreach scene [sta::scenes] {
    dict set figures scenes [$scene name] [list [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
  dict set figures setup [eco_endpoints_under max $setup_margin]
  dict set figures hold [eco_endpoints_under min $hold_margin]
  dict set figures setup_failing [llength [eco_endpoints_under max 0]]
  dict set figures hold_failing [llength [eco_endpoints_under min 0]]
  dict set figures slew [eco_limit_violations max_slew]
  dict set figures capacitance [eco_limit_violations max_capacitance]
  dict set figures fanout [eco_limit_violations max_fanout]
  return $figures
}

proc eco_report_figures {label figures setup_margin hold_margin} {
  dict for {scene slacks} [dict get $figures scenes] {
    lassign $slacks setup hold
    puts [format "ECO: %s, %s setup slack %.1f ps, hold slack %.1f ps" $label $scene $setup $hold]
  }
  puts [format "ECO: %s, %d endpoints under the setup margin of %s ps (%d failing), %d under the hold margin of %s ps (%d failing)" \
    $label [llength [dict get $figures setup]] $setup_margin [dict get $figures setup_failing] \
    [llength [dict get $figures hold]] $hold_margin [dict get $figures hold_failing]]
  puts [format "ECO: %s, %d slew, %d capacitance and %d fanout violations" $label \
    [dict get $figures slew] [dict get $figures capacitance] [dict get $figures fanout]]
}

# Classes that have something to fix.
proc eco_classes {figures} {
  set classes {}
  foreach class {slew capacitance fanout} {
    if {[dict get $figures $class]} {
      lappend classes $class
    }
  }
  foreach class {setup hold} {
    if {[llength [dict get $figures $class]]} {
      lappend classes $class
    }
  }
  return $classes
}

# What stays under a margin or over a limit is reported, and sign-off, which extracts and
# times the layout on its own, decides on it.
proc eco_report_left {figures setup_margin hold_margin} {
  set left [eco_classes $figures]
  if {![llength $left]} {
    puts "ECO: every class fixed"
    return
  }
  foreach class $left {
    switch $class {
      setup {
        puts "ECO: LEFT [llength [dict get $figures setup]] setup endpoints under the margin of $setup_margin ps, [dict get $figures setup_failing] of them failing"
      }
      hold {
        puts "ECO: LEFT [llength [dict get $figures hold]] hold endpoints under the margin of $hold_margin ps, [dict get $figures hold_failing] of them failing"
      }
      default {
        puts "ECO: LEFT [dict get $figures $class] $class violations"
      }
    }
  }
  puts "ECO: left unfixed for sign-off to judge: [join $left {, }]"
}

# ROUTER VIOLATIONS
proc eco_router_violations {report} {
  drt::check_drc -output_file $report
  return [route_violations $report]
}

# LAYOUT SNAPSHOTS
# Master, place and orientation of each instance, and the pins of each signal net.
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [eco_net_pins $net]
  }
  return [dict create cells $cells nets $nets]
}

proc eco_net_pins {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Instances added, resized and removed since a snapshot.
proc eco_cell_changes {snapshot} {
  set cells [dict get $snapshot cells]
  set added 0
  set resized 0
  set present 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      incr added
      continue
    }
    incr present
    if {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  return [list $added $resized [expr {[dict size $cells] - $present}]]
}

proc eco_report_changes {label snapshot} {
  puts [format "ECO: %s, %d cells added, %d resized, %d removed" $label {*}[eco_cell_changes $snapshot]]
}

# LEGALIZATION
# Cells that kept their master go back to their place and are locked, so that only new and
# resized cells move. Placed cells are set PLACED again afterwards.
proc eco_legalize {snapshot} {
  set cells [dict get $snapshot cells]
  set locked {}
  set returned 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [dict get $cells $name] master location orient
    if {$master ne [[$inst getMaster] getName]} continue
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      $inst setOrient $orient
      $inst setLocation {*}$location
      incr returned
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $returned
}

# Signal nets that are new, changed their pins, or reach a cell that is new, resized or moved.
proc eco_touched_nets {snapshot} {
  set cells [dict get $snapshot cells]
  set nets [dict get $snapshot nets]
  set touched {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [eco_net_pins $net]} {
      lappend touched $net
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $cells [$inst getName]] || [dict get $cells [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend touched $net
        break
      }
    }
  }
  return $touched
}

proc eco_destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Nets named by the markers of a router report.
proc eco_marker_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
  close $channel
  return [lsort -unique $nets]
}

# Nets of the pins and nets that a router message names.
proc eco_message_nets {message} {
  set block [ord::get_db_block]
  set nets {}
  foreach word [regexp -all -inline {[^\s'",()]+} $message] {
    set net [$block findNet $word]
    if {$net eq "NULL"} {
      set iterm [$block findITerm $word]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return [lsort -unique $nets]
}

# INCREMENTAL ROUTE
# The touched nets lose their wires and get new guides and wires. A pin without access
# (DRT-1231) or a violation left at the end can lie on a net that was not touched, so the
# wires of every net named then are taken off too and the route runs again.
proc eco_route {nets report} {
  eco_destroy_wires $nets
  global_route -end_incremental
  for {set attempt 1} {1} {incr attempt} {
    if {[catch {detailed_route -output_drc $report -droute_end_iter 64 -verbose 1} message]} {
      if {![string match *DRT-1231* $message] || $attempt == 3} {
        error $message
      }
      set named [eco_message_nets $message]
      if {![llength $named]} {
        error $message
      }
    } else {
      set violations [route_violations $report]
      set named [eco_marker_nets $report]
      if {!$violations || $attempt == 3 || ![llength $named]} {
        return $violations
      }
    }
    puts "ECO: route again with the wires of [llength $named] more nets removed"
    global_route -start_incremental
    eco_destroy_wires $named
    global_route -end_incremental
  }
}

# HOLD LEFT BY REPAIR
# Hold repair can leave a few endpoints under the margin (RSZ-0064). Each gets a buffer in
# front of its pin where setup has room for it.
proc eco_buffer_hold_endpoints {margin buffer setup_room} {
  set block [ord::get_db_block]
  set added 0
  foreach name [eco_endpoints_under min $margin] {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} continue
    set paths [find_timing_paths -path_delay max -to [get_pins $name]]
    if {![llength $paths] || [[lindex $paths 0] slack] < $setup_room * 1e-12} continue
    set label [string map {/ _ . _ [ _ ] _ $ _} $name]
    insert_buffer -load_pins [get_pins $name] -buffer_cell $buffer -buffer_name eco_hold_$label \
      -net_name eco_hold_$label
    incr added
  }
  return $added
}
