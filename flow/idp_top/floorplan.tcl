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

# The SRAMs' pins must land on their M4 tracks, so each SRAM origin steps by the
# common multiple of the M4 pitch and the row.
set tech [[ord::get_db] getTech]
set m4_pitch [microns [[$tech findLayer M4] getPitch]]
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

# ROUTING GRID
# The track patterns are read from a provisional floorplan over the bounding box
# and then cleared, since the L's size depends on them.
set reach [expr {4 * ($part_width + $part_height)}]
initialize_floorplan -die_area [list 0 0 $reach $reach] -core_area [list 0 0 $reach $reach] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set patterns [track_patterns $grid_layers]
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}

# Every copy of the partition must meet the top's tracks the same way, upright or
# mirrored, so each origin steps by the common multiple of the site or row and the
# track pitch of every layer up to M7 that runs along the edge in question.
set grid_x $site_width
set grid_y $row_height
dict for {layer pattern} $patterns {
  lassign $pattern direction offsets pitch
  if {$direction eq "VERTICAL"} {
    set grid_x [common_step $grid_x $pitch]
  } else {
    set grid_y [common_step $grid_y $pitch]
  }
}

# The router treats a partition edge as wide metal, which needs more than minimum
# spacing on M4 to M6, and a track whose wire clears the edge by minimum spacing but
# not by that was used and broke the rule. The nearest track outside each long edge
# must therefore lie within minimum spacing, so that the router leaves it alone.
set first_y [snap_down $channel_limit $row_height]
while {$first_y > 0 && [edge_clear_of_tracks $patterns $first_y south] ne ""} {
  set first_y [expr {$first_y - $row_height}]
}
if {$first_y <= 0} {
  error "OUTLINE: no row under the channel limit keeps a partition's south edge clear of the tracks"
}
set north_fault [edge_clear_of_tracks $patterns [expr {$first_y + $part_height}] north]
if {$north_fault ne ""} {
  error [format "OUTLINE: a partition %.3f um high puts its north edge %s" $part_height $north_fault]
}

proc on_grid_down {value} {
  expr {$::first_y + floor(($value - $::first_y) / $::grid_y + 1e-6) * $::grid_y}
}

proc on_grid_up {value} {
  expr {$::first_y + ceil(($value - $::first_y) / $::grid_y - 1e-6) * $::grid_y}
}

# OUTLINE
# From the south: feed channel, u_part3, spine, u_part2 and the notch's south
# edge in the southeast arm; u_part1, spine and u_part0 above it in the
# northwest arm. The southwest quadrant grows upward if the top's own cells
# and macros would fill it beyond its utilization.
set part3_y $first_y
set part2_y [on_grid_down [expr {$part3_y + $part_height + $channel_limit}]]
set notch_x [snap_up [expr {$part_width + $notch_gap}] $grid_x]
set notch_y [expr {$part2_y + $part_height}]
set needed [expr {$top_area / $southwest_utilization}]
if {$notch_x * $notch_y < $needed} {
  set notch_y [snap_up [expr {$needed / $notch_x}] $row_height]
}
set part1_y [on_grid_up $notch_y]
set part0_y [on_grid_down [expr {$part1_y + $part_height + $channel_limit}]]
set die_width [snap_up [expr {$notch_x + $part_width}] $site_width]
set die_height [snap_up [expr {$part0_y + $part_height}] $row_height]
puts [format "GRID: partition origins step %.3f um east and %.3f um north from (0, %.3f)" $grid_x $grid_y $first_y]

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
