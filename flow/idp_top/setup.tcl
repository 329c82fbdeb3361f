# OUTLINE
# Spines and the feed channel are rounded down to whole rows, so none
# exceeds the limit. The gap leaves the northwest pair clear of the notch's
# west edge for its send pins.
set channel_limit 12.0
set notch_gap 11.0
set southwest_utilization 0.55

# MACROS
# Staging SRAMs leave a column of logic at the west edge, a channel between
# them and a band below u_part1 for the northwest launch registers. Inverse
# banks leave a band along the south edge for the inverse-stream registers
# and start at a fraction of the quadrant's width from the west.
set partition_master idp_part
set staging_master fakeram7_256x256
set bank_master fakeregfile_64x64
set staging_west_gap 12.0
set staging_channel 30.0
set staging_north_gap 16.0
set bank_south_gap 10.0
set bank_start 0.4
set macro_halo_x 1.08
set macro_halo_y 0.54
set tap_distance 25.0

# PINS
# The router takes the notch for an obstruction and marks any shape that
# touches it, so pins on the notch's edges end this far inside the die.
set notch_pin_setback 0.1

# LAYERS
# Partitions own M1 to M6, so only M7 crosses them.
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# GRID
# Strap sets: layer, width, pitch of a VDD and VSS pair, and the centre line
# of the first VDD strap from the die origin, in um. A pair is spread evenly,
# so each VSS strap stands half a pitch from its VDD strap. M7 takes a quarter
# of its tracks over the partitions, where it is the top's only signal layer.
set grid_straps {
  M5 0.12  5.4 0.300
  M6 0.288 5.4 0.513
  M7 0.544 5.4 2.000
  M8 1.4   5.0 3.750
  M9 1.4   5.0 3.750
}
# Bumps stand on a 50 um grid, VDD and VSS in a checkerboard. The M9 pitch
# divides the bump pitch, and its offset puts a VDD strap 1.25 um west and a
# VSS strap 1.25 um east of every bump centre, so each pad covers three
# straps of each net.
set bump_pitch 50.0
set bump_offset 25.0
set bump_pad 16.0

# SCAN
set scan_chains 8
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out
set sync_first_stage *stage1*
set scan_out_buffer BUFx4_ASAP7_75t_R

# QUERIES
# The die is an L: the lower left corner of the notch is the polygon's one
# vertex that lies inside the bounding box, in um.
proc notch_corner {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
      return [list [microns $x] [microns $y]]
    }
  }
  error "the die has no notch"
}

# M9 strap boxes of each supply net, in database units.
proc m9_straps {} {
  set boxes [dict create VDD {} VSS {}]
  foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          dict lappend boxes $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

proc on_strap {straps net x y} {
  set px [dbu $x]
  set py [dbu $y]
  foreach box [dict get $straps $net] {
    lassign $box left bottom right top
    if {$px >= $left && $px <= $right && $py >= $bottom && $py <= $top} {
      return 1
    }
  }
  return 0
}
