# TARGETS
# Utilization counts cells, taps and macros over the core, fill left out, and its margin covers the taps
# and the buffers that placement adds. Chains may differ in length by two flops, because
# a synchronizer's two stages stay together.
set targets {
  idp_part {
    utilization 0.52
    utilization_margin 0.03
    port_edge north
    pin_layers {M4 M5 M6}
    top_signal_layer M6
    supply_pin_layer M6
    orientations {fakeram_256x64 MY fakeregfile_128x64 R0}
    chains 8
    chain_spread 2
  }
}

set block [ord::get_db_block]
set target [dict get $targets $::env(DESIGN_TOP)]
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "TARGETS: fault: $text"
}

proc layer_level {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc boxes_meet {first second} {
  lassign $first left bottom right top
  lassign $second other_left other_bottom other_right other_top
  return [expr {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top}]
}

# FLOW SETTINGS
if {abs($target_utilization - [dict get $target utilization]) > 1e-6} {
  fault "the floorplan aims at utilization $target_utilization"
}
if {$scan_chains != [dict get $target chains]} {
  fault "the flow stitches $scan_chains chains"
}
if {$supply_pin_layer ne [dict get $target supply_pin_layer]} {
  fault "the grid puts its supply pins on $supply_pin_layer"
}
foreach layer [concat $pin_layers_horizontal $pin_layers_vertical] {
  if {$layer ni [dict get $target pin_layers]} {
    fault "the pin placer may use $layer"
  }
}
set top_level [layer_level [dict get $target top_signal_layer]]
if {[$block getMaxRoutingLayer] > $top_level} {
  fault "signals may route up to level [$block getMaxRoutingLayer]"
}

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set used [expr {$used + [master_area [$inst getMaster]]}]
}
set utilization [expr {$used / $core_area}]
if {abs($utilization - [dict get $target utilization]) > [dict get $target utilization_margin]} {
  fault [format "utilization %.1f%% is off the target" [expr {100 * $utilization}]]
}
puts [format "TARGETS: utilization %.1f%% (%.1f%% without spare cells), core %.2f x %.2f um" [expr {100 * $utilization}] \
  [expr {100 * ($used - [spare_area]) / $core_area}] [microns [$core dx]] [microns [$core dy]]]

# MACROS AND KEEP-OUTS
set halo [dbu $macro_halo]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set master [[$inst getMaster] getName]
  set wanted [dict get [dict get $target orientations] $master]
  if {[$inst getOrient] ne $wanted} {
    fault "[$inst getName] ($master) is placed [$inst getOrient], not $wanted"
  }
}
set keepouts [lmap macro $macros {
  lassign [corners [$macro getBBox]] left bottom right top
  list [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] [expr {$top + $halo}]
}]
foreach keepout $keepouts macro $macros {
  set rows 0
  foreach row [$block getRows] {
    incr rows [boxes_meet [corners [$row getBBox]] $keepout]
  }
  if {$rows} {
    fault "$rows rows enter the keep-out of [$macro getName]"
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach keepout $keepouts {
    if {[boxes_meet [corners [$inst getBBox]] $keepout]} {
      incr intruders
      break
    }
  }
}
if {$intruders} {
  fault "$intruders cells lie in macro keep-outs"
}

# PORTS
set die [$block getDieArea]
set edges {north yMax south yMin}
set edge [dict get $target port_edge]
set off_edge {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne [dict get $target supply_pin_layer]} {
          fault "supply pin [$bterm getName] lies on $layer"
        }
      } elseif {$layer ni [dict get $target pin_layers]} {
        fault "port [$bterm getName] lies on $layer"
      } elseif {[$box [dict get $edges $edge]] != [$die [dict get $edges $edge]]} {
        lappend off_edge [$bterm getName]
      }
    }
  }
}
if {[llength $off_edge]} {
  fault "[llength $off_edge] ports are off the $edge edge, such as [lindex $off_edge 0]"
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fault "[$net getName] has a wire on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}

# SCAN CHAINS
set stitched 0
set lengths {}
foreach trace [trace_scan_chains [dict get $target chains] $scan_in $scan_out] {
  set chain [dict get $trace chain]
  set members [dict get $trace members]
  if {[dict get $trace fault] ne ""} {
    fault "chain $chain [dict get $trace fault]"
  }
  if {[llength $members] && [string match $sync_first_stage [[lindex $members end] getName]]} {
    fault "chain $chain ends on the synchronizer stage [[lindex $members end] getName]"
  }
  incr stitched [llength $members]
  lappend lengths [llength $members]
}
# Spare flops are on no chain.
set flops [llength [lmap inst [$block getInsts] {
  if {![is_scan_flop [[$inst getMaster] getName]] || [is_spare $inst]} continue
  set inst
}]]
if {$stitched != $flops} {
  fault "[expr {$flops - $stitched}] of $flops scan flops are on no chain"
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > [dict get $target chain_spread]} {
  fault "chain lengths $lengths differ by $spread"
}
puts "TARGETS: chains of $lengths flops"

if {[llength $faults]} {
  error "TARGETS: [llength $faults] faults"
}
puts "TARGETS: met"
