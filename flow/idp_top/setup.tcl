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

# PLACEMENT
# The top's own cells fill an eighth of its rows. A low density spreads them
# and leaves room for the wires that converge on the spines.
set placement_density 0.4

# OUTLINE
# Die width and height and the notch's lower left corner in um, fixed from the
# partition's outline, the routing grid and the 11.88 um channels.
set frozen_outline {400.032 406.080 205.632 207.360}

# PINS
# The router takes the notch for an obstruction and marks any shape that
# touches it, so pins on the notch's edges end this far inside the die.
set notch_pin_setback 0.1

# Every layout takes the released top's signal pins, so that it drops into the
# same place in the chip.
set frozen_pins flow/idp_top/pins_release_1_3.tcl

# LAYERS
# Partitions own M1 to M6, so only M7 crosses them.
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
# Layers whose tracks the partitions' origins are aligned to.
set grid_layers {M1 M2 M3 M4 M5 M6 M7}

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
set scan_out_gate *.u_scan_out_gate.u_and
set scan_out_gate_enable test_mode

# SPARES
# The top's cells and repair buffers spread over a ninth of its rows, so reach takes about
# 100 groups, and each group holds half the partition's gates. One more group stands at the
# register block and at the ingest's and scatter's counters and control.
set spare_pitch 31.0
set spare_reach 20.0
set spare_aim 18.5
set spare_clock clk
set spare_dense {
  {u_regs.*} {u_ingest.histogram*} {u_ingest.beat*} {u_scatter.credit*} {u_scatter.stage_*}
}
set spare_mix {
  inv   INVx1_ASAP7_75t_R   2 low
  nand2 NAND2x1_ASAP7_75t_R 1 low
  nor2  NOR2x1_ASAP7_75t_R  1 high
  and2  AND2x2_ASAP7_75t_R  1 low
  or2   OR2x2_ASAP7_75t_R   1 high
  aoi21 AOI21x1_ASAP7_75t_R 1 low
  oai21 OAI21x1_ASAP7_75t_R 1 high
  ao22  AO22x1_ASAP7_75t_R  1 high
  buf   BUFx2_ASAP7_75t_R   1 low
  sdfh  SDFHx1_ASAP7_75t_R  1 low
  tiehi TIEHIx1_ASAP7_75t_R 1 -
  tielo TIELOx1_ASAP7_75t_R 1 -
}

# CLOCK TREE
# The tree runs on M4 to M7 and crosses the partitions on M7 alone. Its wires are
# estimated at M5's resistance, as in the partition, since the kit's estimate for
# clock wires is that of the lower layers. The partitions' registers sit some
# 450 ps down the tree, where the 5% derates alone spread the arrivals by about
# 45 ps, so the sinks get a sharper slew aim than in the partition.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx24_ASAP7_75t_R
set max_skew 40
set max_sink_slew 40

# REPAIR
# The router's own repair against crosstalk is turned off, as sign-off times
# without it, and over the partitions it buffered a fifth of the top's nets.
set setup_margin 10
set hold_margin 10
skip_crosstalk_repair

# ROUTING
# M7 carries only straight wires over the partitions, where the send ports
# above u_part2 take every other free track, so it keeps nearly all of its
# capacity.
set routing_adjustment 0.2
set top_signal_layer M7
set top_layer_adjustment 0.05
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# PORTS
# The port buffering passes over a few inputs, and timing-driven placement and repair
# can take a buffer out again, so that logic meets the pin. Each stream or APB input
# left so gets a buffer of its own.
set port_buffer BUFx4_ASAP7_75t_R

proc buffer_bare_inputs {buffer} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![string match {[ais]*_*} [$bterm getName]]} continue
    if {[string match scan_* [$bterm getName]]} continue
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {![llength $loads]} continue
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set name [string map {[ _ ] _} [$bterm getName]]
    insert_buffer -net [$net getName] -buffer_cell $buffer -buffer_name input_$name -net_name ${name}_buffered
    puts "PLACEMENT: input [$bterm getName] buffered"
  }
}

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

# Direction, first track of each pattern and pitch of each layer's tracks across
# its preferred direction, in um.
proc track_patterns {layers} {
  set block [ord::get_db_block]
  set patterns [dict create]
  foreach name $layers {
    set layer [[[ord::get_db] getTech] findLayer $name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      error "$name has no tracks"
    }
    set direction [$layer getDirection]
    set offsets {}
    set pitches {}
    if {$direction eq "HORIZONTAL"} {
      set count [$grid getNumGridPatternsY]
    } else {
      set count [$grid getNumGridPatternsX]
    }
    for {set index 0} {$index < $count} {incr index} {
      if {$direction eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY $index] origin lines step
      } else {
        lassign [$grid getGridPatternX $index] origin lines step
      }
      lappend offsets [microns [expr {$origin % $step}]]
      lappend pitches $step
    }
    if {[llength [lsort -unique $pitches]] != 1} {
      error "$name has track patterns of different pitches"
    }
    dict set patterns $name [list $direction $offsets [microns [lindex $pitches 0]]]
  }
  return $patterns
}

# Distance from a coordinate to the nearest track of a pattern on one side of it,
# zero for a track on it, in um.
proc track_distance {pattern value side} {
  lassign $pattern direction offsets pitch
  set nearest $pitch
  foreach offset $offsets {
    if {$side in {south west}} {
      set distance [expr {fmod($value - $offset, $pitch)}]
    } else {
      set distance [expr {fmod($offset - $value, $pitch)}]
    }
    if {$distance < 0} {
      set distance [expr {$distance + $pitch}]
    }
    if {$distance < 5e-4 || $distance > $pitch - 5e-4} {
      set distance 0.0
    }
    set nearest [expr {min($nearest, $distance)}]
  }
  return $nearest
}

# Layers of the partition's obstruction that run along its long edges.
proc partition_edge_layers {} {
  set layers {}
  set master [[ord::get_db] findMaster $::partition_master]
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} continue
    lappend layers [$layer getName]
  }
  return [lsort -unique $layers]
}

# A partition's long edge at y, facing north or south, must have the nearest track
# outside it of each of those layers within minimum spacing, where the router
# leaves it. Gives the first fault, or nothing.
proc edge_clear_of_tracks {patterns y side} {
  foreach name [partition_edge_layers] {
    if {![dict exists $patterns $name]} {
      return "with no tracks of $name read"
    }
    set layer [[[ord::get_db] getTech] findLayer $name]
    set gap [expr {[track_distance [dict get $patterns $name] $y $side] - [microns [$layer getWidth]] / 2.0}]
    if {$gap >= [microns [$layer getSpacing]] - 5e-4} {
      return [format "at %.3f um, where a wire on the nearest %s track would clear it by %.3f um" $y $name $gap]
    }
  }
  return ""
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

# Everything placed over the area of the L, and the top's own cells and taps
# over the rows that the macros leave. Fill is left out.
proc report_utilization {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  lassign [notch_corner] notch_x notch_y
  set l_area [expr {[microns [$die dx]] * [microns [$die dy]] - ([microns [$die xMax]] - $notch_x) * ([microns [$die yMax]] - $notch_y)}]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
  }
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [master_area $master]}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + [master_area $master]}]
    }
  }
  set spares [spare_area]
  puts [format "UTILIZATION: %.1f%% of the L (%.0f um2), top cells %.1f%% of the rows (%.0f um2), %.1f%% and %.1f%% without spare cells" \
    [expr {100.0 * ($cell_area + $macro_area) / $l_area}] $l_area [expr {100.0 * $cell_area / $row_area}] $row_area \
    [expr {100.0 * ($cell_area + $macro_area - $spares) / $l_area}] [expr {100.0 * ($cell_area - $spares) / $row_area}]]
}

# Earliest and latest arrival of clk at the top's registers, the SRAM clock pins
# and the partitions' registers, whose share the partition's model gives,
# derates included, at each corner.
proc report_hierarchy_spread {} {
  foreach scene [sta::scenes] {
    with_output_to_variable report {
      report_clock_latency -clock clk -scenes [$scene name] -include_internal_latency
    }
    if {[regexp {([-\d.]+)\s+([-\d.]+) latency\s+([-\d.]+) skew} $report -> early late spread]} {
      puts [format "CLOCKS: %s through the partitions latency %.1f to %.1f ps, spread %.1f ps" \
        [$scene name] $early $late $spread]
    }
  }
}

# MODES
# Sessions behind the tree time both modes, each at both corners, so that repairs
# see the shift paths that test_mode opens too: the scan inputs, the resets that
# bypass their synchronizers and the APB side on clk. The stage has read the
# functional SDC into the default mode, which the first named mode replaces.
# The partition's slow model was read for both corners, and the last library
# read gives a corner its delays, so the fast model is read over it there.
if {[llength [env_list LIBERTY_FAST]]} {
  set slow_libraries [concat [env_list LIBERTY] [env_list MACRO_LIB]]
  set fast_libraries [env_list LIBERTY_FAST]
  foreach lib [env_list MACRO_LIB] {
    if {[string match *_ss.lib $lib]} {
      set lib [string map {_ss.lib _ff.lib} $lib]
      read_liberty -corner fast $lib
    }
    lappend fast_libraries $lib
  }

  set_mode func
  read_constraints $::env(SDC_FILE)
  set_mode shift
  read_constraints [lsearch -inline [env_list MODE_SDC] */shift.sdc]
  define_scene shift_slow -mode shift -liberty $slow_libraries
  define_scene shift_fast -mode shift -liberty $fast_libraries
  set_mode func
}
