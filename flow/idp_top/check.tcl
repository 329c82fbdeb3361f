set block [ord::get_db_block]
set die [$block getDieArea]
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "TARGETS: fault: $text"
}

proc boxes_meet {first second} {
  lassign $first left bottom right top
  lassign $second other_left other_bottom other_right other_top
  return [expr {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Routed shapes of a net's wire: layer, then corners.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set layer [$shape getTechLayer]
    lappend shapes [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
      [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return $shapes
}

proc layer_level {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# NOTCH
# Nothing of the top may enter the notch: no row, cell, wire, strap or pin.
if {[catch {notch_corner} corner]} {
  fault "the die is not an L"
  set corner [list [microns [$die xMax]] [microns [$die yMax]]]
}
lassign $corner notch_x notch_y
set notch [list [dbu $notch_x] [dbu $notch_y] [$die xMax] [$die yMax]]
puts [format "TARGETS: die %.3f x %.3f um, notch from (%.3f, %.3f)" \
  [microns [$die xMax]] [microns [$die yMax]] $notch_x $notch_y]

set intruders {}
foreach row [$block getRows] {
  if {[boxes_meet [corners [$row getBBox]] $notch]} {
    lappend intruders "row [$row getName]"
  }
}
foreach inst [$block getInsts] {
  if {[boxes_meet [corners [$inst getBBox]] $notch]} {
    lappend intruders "instance [$inst getName]"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[boxes_meet [corners $box] $notch]} {
        lappend intruders "strap of [$net getName]"
        break
      }
    }
  }
  foreach shape [wire_shapes $net] {
    if {[boxes_meet [lrange $shape 1 end] $notch]} {
      lappend intruders "wire of [$net getName]"
      break
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[boxes_meet [corners $box] $notch]} {
        lappend intruders "pin [$bterm getName]"
      }
    }
  }
}
if {[llength $intruders]} {
  fault "[llength $intruders] objects enter the notch, such as [join [lrange $intruders 0 2] {, }]"
}

# PARTITIONS
# Partitions are never turned by 90 degrees, and each pair faces its spine:
# the northern copy mirrored, the southern one upright.
set wanted {u_part0 MX u_part1 R0 u_part2 MX u_part3 R0}
set partitions [instances_of $partition_master]
if {[llength $partitions] != 4} {
  fault "[llength $partitions] partitions, not 4"
}
foreach inst $partitions {
  set name [$inst getName]
  if {![dict exists $wanted $name]} {
    fault "partition $name is not one of [dict keys $wanted]"
  } elseif {[$inst getOrient] ne [dict get $wanted $name]} {
    fault "$name is placed [$inst getOrient], not [dict get $wanted $name]"
  }
}

# CHANNELS
# Spines and the feed channel are plain channels of at most 12 um, and the
# northwest pair stands clear of the notch for its send pins.
proc box_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fault "no instance $name"
    return {0 0 0 0}
  }
  return [corners [$inst getBBox]]
}
lassign [box_of u_part0] part0_left part0_bottom part0_right part0_top
lassign [box_of u_part1] part1_left part1_bottom part1_right part1_top
lassign [box_of u_part2] part2_left part2_bottom part2_right part2_top
lassign [box_of u_part3] part3_left part3_bottom part3_right part3_top
set channels [list \
  "northwest spine" [expr {$part0_bottom - $part1_top}] \
  "southeast spine" [expr {$part2_bottom - $part3_top}] \
  "feed channel" [expr {$part3_bottom - [$die yMin]}]]
foreach {name width} $channels {
  puts [format "TARGETS: %s %.3f um" $name [microns $width]]
  if {$width < 0 || [microns $width] > $channel_limit + 1e-6} {
    fault [format "the %s is %.3f um wide" $name [microns $width]]
  }
}
if {$part0_left != $part1_left || $part2_left != $part3_left} {
  fault "the partitions of an arm are not aligned"
}
if {$part1_bottom < [dbu $notch_y] || $part3_left < [dbu $notch_x] || $part2_top > [dbu $notch_y]} {
  fault "a partition lies outside its arm"
}
set clearance [microns [expr {[dbu $notch_x] - max($part0_right, $part1_right)}]]
puts [format "TARGETS: northwest pair %.3f um clear of the notch" $clearance]
if {$clearance < $notch_gap - 1.0} {
  fault [format "the northwest pair stands only %.3f um clear of the notch" $clearance]
}

# ROUTING GRID
# Every copy of the partition meets the top's tracks the same way: each edge lies
# at the same offset to the tracks of every layer up to M7, the long edges keep
# the nearest outside track within minimum spacing, and every port is on a track.
set patterns [track_patterns $grid_layers]
set offsets [dict create]
set off_track {}
foreach inst $partitions {
  lassign [corners [$inst getBBox]] left bottom right top
  foreach layer $grid_layers {
    set pattern [dict get $patterns $layer]
    if {[lindex $pattern 0] eq "VERTICAL"} {
      set edges [list west [microns $left] east [microns $right]]
    } else {
      set edges [list south [microns $bottom] north [microns $top]]
    }
    foreach {side value} $edges {
      dict lappend offsets "$layer $side" [format %.3f [track_distance $pattern $value $side]]
    }
  }
  foreach {side value} [list south [microns $bottom] north [microns $top]] {
    set edge_fault [edge_clear_of_tracks $patterns $value $side]
    if {$edge_fault ne ""} {
      fault "the $side edge of [$inst getName] lies $edge_fault"
    }
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {![dict exists $patterns $layer]} continue
        lassign [corners [$iterm getBBox]] pin_left pin_bottom pin_right pin_top
        if {[lindex [dict get $patterns $layer] 0] eq "VERTICAL"} {
          set center [microns [expr {($pin_left + $pin_right) / 2}]]
        } else {
          set center [microns [expr {($pin_bottom + $pin_top) / 2}]]
        }
        if {[track_distance [dict get $patterns $layer] $center west] > 5e-4} {
          lappend off_track "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
}
set misaligned {}
dict for {key values} $offsets {
  if {[llength [lsort -unique $values]] > 1} {
    lappend misaligned "$key at [join [lsort -unique $values] {, }] um"
  }
}
if {[llength $misaligned]} {
  fault "partition edges lie at different offsets to the tracks: [join [lrange $misaligned 0 2] {; }]"
}
if {[llength $off_track]} {
  fault "[llength $off_track] partition ports are off the top's tracks, such as [lindex $off_track 0]"
}
puts [format "TARGETS: partition edges on the grid of %d layers, south and north at %s and %s um from the nearest M6 track" \
  [llength $grid_layers] [lindex [dict get $offsets "M6 south"] 0] [lindex [dict get $offsets "M6 north"] 0]]

# PINS
# Edge, stretch of it and layers of each interface. Pins on the notch's edges
# end their setback inside the die.
set x0 [$die xMin]
set y0 [$die yMin]
set nx [dbu $notch_x]
set ny [dbu $notch_y]
set setback [dbu $notch_pin_setback]
set sides [list \
  {ids_* apb_* scan_* test_mode clk rst_n pclk presetn} {$left == $x0 && $top <= $ny} {M4 M6} "the west edge" \
  {inv_*} {$bottom == $y0 && $right <= $nx} {M5 M7} "the south edge" \
  {snd0_* snd1_*} {$right == $nx - $setback && $bottom >= $ny} {M4 M6} "the notch's west edge" \
  {snd2_* snd3_*} {$top == $ny - $setback && $left >= $nx} {M7} "the notch's south edge"]
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side ""
  foreach {patterns rule layers label} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side [list $rule $layers $label]
      }
    }
  }
  if {$side eq ""} {
    lappend misplaced "$name (no side)"
    continue
  }
  lassign $side rule layers label
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pins
      lassign [corners $box] left bottom right top
      set layer [[$box getTechLayer] getName]
      if {![expr $rule] || $layer ni $layers} {
        lappend misplaced "$name ($layer, off $label)"
      }
    }
  }
}
puts "TARGETS: $pins pins checked"
foreach pin [lrange $misplaced 0 19] {
  puts "TARGETS: misplaced $pin"
}
if {[llength $misplaced]} {
  fault "[llength $misplaced] pins are off their edge or layers"
}

# LAYERS
# Signals route up to M7. M8 and M9 carry power only.
set top_level [layer_level M7]
if {[$block getMaxRoutingLayer] > $top_level} {
  fault "signals may route up to level [$block getMaxRoutingLayer]"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach shape [wire_shapes $net] {
    set layer [lindex $shape 0]
    if {$layer ne "" && [layer_level $layer] > $top_level} {
      fault "[$net getName] has a wire on $layer"
      break
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fault "port [$bterm getName] lies on [[$box getTechLayer] getName]"
      }
    }
  }
}

# BUMPS
# Every source point that sign-off reads lies on an M9 strap of its net.
set bump_file [expr {[info exists ::env(BUMPS_TOML)] ? $::env(BUMPS_TOML) : "signoff/idp_top.bumps.toml"}]
set straps [m9_straps]
set net ""
set points 0
set stray {}
set toml [open $bump_file]
foreach line [split [read $toml] \n] {
  regexp {^sources\.(\w+)} $line -> net
  if {[regexp {"M9", ([-0-9.]+), ([-0-9.]+)} $line -> x y]} {
    incr points
    if {![on_strap $straps $net $x $y]} {
      lappend stray "$net ($x, $y)"
    }
  }
}
close $toml
puts "TARGETS: $points bump points in $bump_file"
if {!$points} {
  fault "$bump_file holds no bump points"
}
if {[llength $stray]} {
  fault "[llength $stray] bump points lie off the M9 straps of their net, such as [lindex $stray 0]"
}

# UTILIZATION
report_utilization

if {[llength $faults]} {
  error "TARGETS: [llength $faults] faults"
}
puts "TARGETS: met"
