# UNCONSTRAINED ENDPOINTS
proc check_constraints {} {
  with_output_to_variable report { check_setup -verbose }
  if {[string trim $report] ne ""} {
    puts $report
    error "CONSTRAINTS: check_setup is not clean"
  }
  puts "CHECK: constraints clean"
}

# MACRO LEGALITY
# A macro pin must sit on a track of its layer, or the router reaches it only by a jog.
proc macro_pins_off_track {macro} {
  set block [ord::get_db_block]
  set transform [odb::dbTransform]
  $transform setOrient [$macro getOrient]
  $transform setOffset [$macro getLocation]
  set off {}
  foreach mterm [[$macro getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        set tracks [$block findTrackGrid $layer]
        set shape [$box getBox]
        $transform apply $shape
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set grid [$tracks getGridY]
          set center [expr {([$shape yMin] + [$shape yMax]) / 2}]
        } else {
          set grid [$tracks getGridX]
          set center [expr {([$shape xMin] + [$shape xMax]) / 2}]
        }
        if {[lsearch -sorted -integer $grid $center] < 0} {
          lappend off [$mterm getName]
        }
      }
    }
  }
  return $off
}

proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }]

  set faults {}
  foreach macro $macros {
    set name [$macro getName]
    if {![$macro isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    set box [$macro getBBox]
    lassign [$macro getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name at ([microns $x], [microns $y]) is off the manufacturing grid"
    }
    set off_track [macro_pins_off_track $macro]
    if {[llength $off_track]} {
      lappend faults "$name has [llength $off_track] pins off their routing tracks, such as [lindex $off_track 0]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name reaches outside the core"
    }
  }

  for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set second [[lindex $macros $j] getBBox]
      if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }

  if {[llength $faults]} {
    error "MACROS: [join $faults {; }]"
  }
  puts "CHECK: [llength $macros] macros legal"
}

# SUPPLY CONNECTIONS
# Before legalization the cells sit off the rails, so the grid is then checked with the
# fixed instances alone.
proc check_supply {{legalized 0}} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "SUPPLY: [llength $open] supply pins unconnected, such as [join [lrange $open 0 4] {, }]"
  }

  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    if {$legalized} {
      check_power_grid -net [$net getName]
    } else {
      check_power_grid -net [$net getName] -floorplanning
    }
  }
  puts "CHECK: every supply pin connected"
}

# ROUTING
# Markers in a report of detailed_route, each starting with its violation type.
proc route_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set count 0
  foreach line [split [read [set channel [open $report]]] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $channel
  return $count
}
