set block [ord::get_db_block]

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Least common multiple of two lengths in um, on the database grid.
proc common_step {first second} {
  set a [dbu $first]
  set b [dbu $second]
  set product [expr {$a * $b}]
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return [microns [expr {$product / $a}]]
}

# SITE AND PARTITION SIZE
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# Macro pins must land on their tracks: the partitions' on M5, the SRAMs' on
# M4. Each macro origin therefore steps by the common multiple of a track
# pitch and the site or row.
set tech [[ord::get_db] getTech]
set m4_pitch [microns [[$tech findLayer M4] getPitch]]
set m5_pitch [microns [[$tech findLayer M5] getPitch]]
set part_step [common_step $site_width $m5_pitch]
set sram_step [common_step $row_height $m4_pitch]

set partitions [instances_of $partition_master]
set staging [instances_of $staging_master]
set banks [instances_of $bank_master]
if {[llength $partitions] != 4 || [llength $staging] != 2 || [llength $banks] != 4} {
  error "MACROS: expected 4 partitions, 2 staging SRAMs and 4 inverse banks, found\
    [llength $partitions], [llength $staging] and [llength $banks]"
}
set part_width [microns [[[lindex $partitions 0] getMaster] getWidth]]
set part_height [microns [[[lindex $partitions 0] getMaster] getHeight]]

set top_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    set top_area [expr {$top_area + [master_area [$inst getMaster]]}]
  }
}

# OUTLINE
# From the south: feed channel, u_part3, spine, u_part2 and the notch's south
# edge in the southeast arm; u_part1, spine and u_part0 above it in the
# northwest arm. The southwest quadrant grows upward if the top's own cells
# and macros would fill it beyond its utilization.
set part3_y [snap_down $channel_limit $row_height]
set part2_y [snap_down [expr {$part3_y + $part_height + $channel_limit}] $row_height]
set notch_x [snap_up [expr {$part_width + $notch_gap}] $part_step]
set notch_y [snap_up [expr {$part2_y + $part_height}] $row_height]
set needed [expr {$top_area / $southwest_utilization}]
if {$notch_x * $notch_y < $needed} {
  set notch_y [snap_up [expr {$needed / $notch_x}] $row_height]
}
set part1_y $notch_y
set part0_y [snap_down [expr {$part1_y + $part_height + $channel_limit}] $row_height]
set die_width [snap_up [expr {$notch_x + $part_width}] $site_width]
set die_height [snap_up [expr {$part0_y + $part_height}] $row_height]

# The outline was fixed at RTL freeze. A netlist or partition that would move it stops
# the floorplan, so that the change is made on purpose.
if {[info exists frozen_outline]} {
  set derived [list $die_width $die_height $notch_x $notch_y]
  foreach value $derived frozen $frozen_outline {
    if {abs($value - $frozen) > 1e-6} {
      error "OUTLINE: the floorplan gives die, notch [format {%.3f %.3f %.3f %.3f} {*}$derived] against the frozen $frozen_outline"
    }
  }
}

set outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
initialize_floorplan -die_area $outline -core_area $outline -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
puts [format "OUTLINE: die %.3f x %.3f um, notch from (%.3f, %.3f), top cells and macros %.0f um2" \
  $die_width $die_height $notch_x $notch_y $top_area]

# PARTITIONS
# Ports are on the north edge in R0. The northern copy of each pair is
# mirrored, so both face their spine.
set places [list \
  [list 0 $part0_y MX] \
  [list 0 $part1_y R0] \
  [list $notch_x $part2_y MX] \
  [list $notch_x $part3_y R0]]
foreach inst $partitions place $places {
  lassign $place x y orient
  place_inst -name [$inst getName] -location [list $x $y] -orientation $orient -status FIRM
}

# STAGING SRAMS
# The two face each other across a logic channel in the western half of the
# southwest quadrant, their pins on the channel.
set staging_width [microns [[[lindex $staging 0] getMaster] getWidth]]
set staging_height [microns [[[lindex $staging 0] getMaster] getHeight]]
set staging_x [snap_up $staging_west_gap $site_width]
set staging_y [snap_down [expr {$notch_y - $staging_height - $staging_north_gap}] $sram_step]
place_inst -name [[lindex $staging 0] getName] -location [list $staging_x $staging_y] \
  -orientation MY -status FIRM
set staging_x [snap_up [expr {$staging_x + $staging_width + $staging_channel}] $site_width]
place_inst -name [[lindex $staging 1] getName] -location [list $staging_x $staging_y] \
  -orientation R0 -status FIRM

# INVERSE BANKS
# A row near the south edge, beside the collector and the inverse-stream
# pins, each bank with its pins on a logic column to its west. The last one
# keeps a channel's width clear of the feed channel's mouth.
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_y [snap_down $bank_south_gap $sram_step]
set bank_x [snap_up [expr {$bank_start * $notch_x}] $site_width]
set bank_last_x [expr {$notch_x - $channel_limit - $bank_width}]
set bank_step [snap_down [expr {($bank_last_x - $bank_x) / ([llength $banks] - 1)}] $site_width]
foreach inst $banks {
  place_inst -name [$inst getName] -location [list $bank_x $bank_y] -orientation R0 -status FIRM
  set bank_x [expr {$bank_x + $bank_step}]
}

foreach inst [concat $partitions $staging $banks] {
  lassign [$inst getLocation] x y
  puts [format "MACRO: %s %s at (%.3f, %.3f) %s" [$inst getName] [[$inst getMaster] getName] \
    [microns $x] [microns $y] [$inst getOrient]]
}

# ROWS AND TAPS
# Row pieces under 4 um wide hold little more than their end caps and are
# dropped.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width 4.0

check_macros
