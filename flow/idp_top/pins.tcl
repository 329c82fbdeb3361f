# PINS OF THE RELEASED TOP
# A layout takes every signal pin of release 1.3's top where the settings name them, so
# that it drops into the same place in the chip. The script below placed those pins.
if {[info exists frozen_pins]} {
  source $frozen_pins
  return
}

set block [ord::get_db_block]
set die_width [microns [[$block getDieArea] xMax]]
set die_height [microns [[$block getDieArea] yMax]]
lassign [notch_corner] notch_x notch_y

proc bits {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
}

# First track and pitch of a layer across its preferred direction, in um.
proc track_pattern {layer} {
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set tracks [[ord::get_db_block] findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    lassign [$tracks getGridPatternY 0] origin count step
  } else {
    lassign [$tracks getGridPatternX 0] origin count step
  }
  return [list [microns $origin] [microns $step]]
}

# A pin keeps 80 nm from every supply strap of its layer, as the strap sets
# of the grid place them.
proc clear_of_straps {layer center half_width} {
  foreach {strap_layer width pitch offset} $::grid_straps {
    if {$strap_layer ne $layer} continue
    set reach [expr {$width / 2.0 + $half_width + 0.08}]
    foreach start [list $offset [expr {$offset + $pitch / 2.0}]] {
      set phase [expr {fmod($center - $start + 1000.0 * $pitch, $pitch)}]
      if {$phase < $reach || $phase > $pitch - $reach} {
        return 0
      }
    }
  }
  return 1
}

# Top send ports in the order of the partition's own send pins along its
# port edge, so the wires of a stream need not cross.
proc by_partition_pin {inst ports} {
  set keyed [lmap port $ports {
    set pin [[$inst findITerm [regsub {^snd[0-9]_} $port snd_]] getBBox]
    list [expr {([$pin xMin] + [$pin xMax]) / 2}] $port
  }]
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

set pin_length 0.240

# NOTCH WEST EDGE
# The northwest pair's send streams leave their spine at its east end and
# fan out along the edge, u_part1's downward and u_part0's upward, in slots
# of 384 nm, a whole number of M4 and of M6 tracks, that hold a pin of each.
set part0 [$block findInst u_part0]
set part1 [$block findInst u_part1]
set spine_middle [expr {([microns [[$part1 getBBox] yMax]] + [microns [[$part0 getBBox] yMin]]) / 2.0}]
set slot 0.384
set slot_layers [list M4 [lindex [track_pattern M4] 0] 0.024 M6 [lindex [track_pattern M6] 0] 0.032]
foreach inst [list $part0 $part1] direction {1 -1} stream {snd0 snd1} {
  set pins [lreverse [by_partition_pin $inst [bits ${stream}_*]]]
  set index 0
  set slot_index 0
  while {$index < [llength $pins]} {
    incr slot_index
    set base [expr {round($spine_middle / $slot) * $slot + $direction * $slot_index * $slot}]
    foreach {layer track width} $slot_layers {
      set y [expr {$base + $track}]
      if {$index >= [llength $pins] || ![clear_of_straps $layer $y [expr {$width / 2.0}]]} continue
      place_pin -pin_name [lindex $pins $index] -layer $layer \
        -location [list [expr {$notch_x - $notch_pin_setback - $pin_length / 2.0}] $y] \
        -pin_size [list $pin_length $width]
      incr index
    }
  }
}

# NOTCH SOUTH EDGE
# The southeast pair's send streams rise over u_part2 on M7. Their pins stand
# two tracks apart, centred over the partitions' send pins, and skip the M7
# straps.
lassign [track_pattern M7] m7_origin m7_pitch
proc m7_tracks {start count} {
  set positions {}
  set x $start
  while {[llength $positions] < $count} {
    if {[clear_of_straps M7 $x 0.016]} {
      lappend positions $x
    }
    set x [expr {$x + 2 * $::m7_pitch}]
  }
  return $positions
}

set part2 [$block findInst u_part2]
set part3 [$block findInst u_part3]
set south_pins [concat {*}[lmap pin2 [by_partition_pin $part2 [bits snd2_*]] \
  pin3 [by_partition_pin $part3 [bits snd3_*]] {list $pin2 $pin3}]]
set send_x [lmap port [bits snd2_*] {
  set pin [[$part2 findITerm [regsub {^snd2_} $port snd_]] getBBox]
  expr {[microns [expr {[$pin xMin] + [$pin xMax]}]] / 2.0}
}]
set send_center [expr {([tcl::mathfunc::min {*}$send_x] + [tcl::mathfunc::max {*}$send_x]) / 2.0}]
set first [expr {$send_center - [llength $south_pins] * $m7_pitch}]
set start [expr {round(($first - $m7_origin) / $m7_pitch) * $m7_pitch + $m7_origin}]
set positions [m7_tracks $start [llength $south_pins]]
set drift [expr {$send_center - ([lindex $positions 0] + [lindex $positions end]) / 2.0}]
set start [expr {$start + round($drift / (2 * $m7_pitch)) * 2 * $m7_pitch}]
set positions [m7_tracks $start [llength $south_pins]]
foreach pin $south_pins x $positions {
  place_pin -pin_name $pin -layer M7 -location [list $x [expr {$notch_y - $notch_pin_setback - $pin_length / 2.0}]] \
    -pin_size [list 0.032 $pin_length]
}

# OUTER EDGES
# The southwest quadrant's west edge takes the ID stream, APB, clocks,
# resets and scan, and its south edge the inverse stream. The rest of the
# outer edges lies along the partitions and the feed channel.
set west_ports [concat [bits ids_*] [bits apb_*] [bits scan_*] {clk rst_n pclk presetn test_mode}]
set west_top [expr {$notch_y - 2.0}]
set south_end [expr {$notch_x - $channel_limit}]
set_io_pin_constraint -pin_names $west_ports -region left:2-$west_top
set_io_pin_constraint -pin_names [bits inv_*] -region bottom:2-$south_end
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance 2 -min_distance_in_tracks \
  -exclude left:$west_top-$die_height -exclude top:* -exclude right:* -exclude bottom:$south_end-$die_width
