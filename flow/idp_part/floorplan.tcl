set db [ord::get_db]
set block [ord::get_db_block]

# CELL AREA
# Every flop is counted as its scan twin, which replaces it after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# OUTLINE
# The core is sized for the target utilization at the aspect ratio, and widened if the
# four destination slices would leave a logic column narrower than the tap limit.
set tables [instances_of $table_master]
set sends [instances_of $send_master]
set table_width [microns [[[lindex $tables 0] getMaster] getWidth]]
set send_width [microns [[[lindex $sends 0] getMaster] getWidth]]
set slices [llength $tables]
set slice_pitch 0.432
set row_height 0.27

set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set least_slice [expr {$table_width + $macro_halo + $min_logic_column + $macro_halo + $send_width}]
set core_width [expr {max(sqrt($core_area * $aspect_ratio), $slices * $least_slice)}]
set slice_width [expr {ceil($core_width / $slices / $slice_pitch) * $slice_pitch}]
set core_width [expr {$slices * $slice_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
if {[info exists frozen_core]} {
  lassign $frozen_core core_width core_height
  set slice_width [expr {$core_width / $slices}]
  if {$slice_width < $least_slice} {
    error [format "OUTLINE: the frozen core leaves slices of %.3f um, under %.3f um" $slice_width $least_slice]
  }
}
set logic_column [expr {$slice_width - $table_width - $send_width - 2 * $macro_halo}]
puts [format "OUTLINE: cells %.1f um2 with scan, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%, logic columns %.2f um" \
  $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $logic_column]

# The core corner sits on a 2.16 um by 0.432 um grid, common to the rows, the sites and
# the M4 and M5 tracks, so that macros placed flush with the core keep their pins on track.
# The die adds 1.08 um above the core for the ports.
set core_left 0.432
set core_bottom 2.16
set die_right [expr {$core_left + $core_width + 0.432}]
set die_top [expr {$core_bottom + $core_height + 1.08}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_right $die_top] \
  -core_area [list $core_left $core_bottom [expr {$core_left + $core_width}] [expr {$core_bottom + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# DESTINATION SLICES
# Along the south edge, slice e holds engine e's dedup table mirrored so that its pins
# face east into the logic column, and its send buffer facing west into the same column.
# Neighbouring slices meet back to back, with no row between them.
for {set slice 0} {$slice < $slices} {incr slice} {
  set left [expr {$core_left + $slice * $slice_width}]
  place_macro -macro_name [[lindex $tables $slice] getName] -location [list $left $core_bottom] -orientation MY
  place_macro -macro_name [[lindex $sends $slice] getName] -location [list [expr {$left + $slice_width - $send_width}] $core_bottom] -orientation R0
}
check_macros

# HOLD BUFFER ROOM
# The SRAM inputs need about 50 ps of hold at every corner, some five buffers an input,
# next to the pins. A soft blockage along each pin edge keeps the placer out and leaves
# those rows to the later repair: 2.16 um by the macro's height holds five BUFx2 for each
# of the 74 table inputs or the 80 switching send buffer inputs at under half its area.
set hold_room [dbu 2.16]
foreach macro [concat $tables $sends] {
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MY"} {
    set left [expr {[$box xMax] + [dbu $macro_halo]}]
    set right [expr {$left + $hold_room}]
  } else {
    set right [expr {[$box xMin] - [dbu $macro_halo]}]
    set left [expr {$right - $hold_room}]
  }
  set blockage [odb::dbBlockage_create $block $left [$box yMin] $right [$box yMax]]
  $blockage setSoft
}

# TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# PINS
# All ports lie on the north edge, grouped by interface from west to east: test and control,
# verdicts and credits, the broadcast bus, and the send stream at the east end, nearest the
# NIC. The bus runs descriptor first, then lane by lane, with the clock in its middle.
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc bits {port first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "$port\[$bit\]"
  }
  return $names
}

set bus bc_batch_valid
for {set engine 0} {$engine < $slices} {incr engine} {
  lappend bus {*}[bits bc_base [expr {10 * $engine}] 10] {*}[bits bc_count [expr {11 * $engine}] 11] {*}[bits bc_tdest [expr {4 * $engine}] 4]
}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend bus {*}[bits bc_valid $lane 1] {*}[bits bc_dest [expr {2 * $lane}] 2] {*}[bits bc_seq [expr {4 * $lane}] 4] {*}[bits bc_id [expr {64 * $lane}] 64]
}
set half [expr {[llength $bus] / 2}]
set groups [list \
  [port_names {scan_* test_mode bist_* cfg_* rst_n}] \
  [port_names {vd_* cr_*}] \
  [lrange $bus 0 [expr {$half - 1}]] \
  [port_names clk] \
  [lrange $bus $half end] \
  [port_names snd_*]]

set grouped [lsort [concat {*}$groups]]
if {$grouped ne [lsort [port_names *]] || [llength $grouped] != [llength [lsort -unique $grouped]]} {
  error "PINS: the port groups do not cover every port exactly once"
}

# A speed grade takes the pins of the released partition, so that the same top serves it.
if {[info exists frozen_pins]} {
  source $frozen_pins
} else {
  set edge_width [expr {$die_right - 2.0}]
  set left 1.0
  foreach group $groups {
    set right [expr {$left + $edge_width * [llength $group] / [llength $grouped]}]
    set_io_pin_constraint -pin_names $group -region [format "top:%.3f-%.3f" $left $right] -group -order
    set left $right
  }
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 1.0
}
