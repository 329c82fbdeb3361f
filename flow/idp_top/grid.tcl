# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The polygon core keeps every strap out of the notch. M5 and M6 stop at the
# partitions, whose obstructions cover M1 to M6, while M7 and above run over
# them.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
foreach {layer width pitch offset} $grid_straps {
  add_pdn_stripe -grid top -layer $layer -width $width -pitch $pitch -offset $offset \
    -spacing [expr {$pitch / 2.0 - $width}] -starts_with POWER -extend_to_boundary
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default cut pitches break the deck's V6 spacing and the M8 to M9 arrays.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Their own grid ends in M6 supply pins, which the M7 straps join.
define_pdn_grid -name partition -macro -cells "^$partition_master\$" -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# SRAMS
# Supply pins are M4 bars across each macro. Each macro gets M5 and M6 straps of its
# own at half the core's pitch, which stop the core's straps at its halo, so that every
# bar meets an M5 strap of each net within 1.4 um of the macro's centre line, where the
# drop analysis feeds in the macro's current, and no M5 strap carries it more than
# 2.7 um to M6.
# The grid's halo is half a row short of the rows' keep-out, so that the core's straps
# still reach the rail at the keep-out's edge.
define_pdn_grid -name sram -macro -cells "^($staging_master|$bank_master)\$" \
  -halo [list $macro_halo_x [expr {$macro_halo_y / 2}] $macro_halo_x [expr {$macro_halo_y / 2}]] -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078

pdngen

# NOTCH CORNER
# The top row's M2 rail in the strip beside the notch reaches 9 nm above the
# die, and the router's checker finds the notch's corner within the line-end
# keep-out (31 nm) of its end. The rail is cut back 20 nm, to its last via.
set block [ord::get_db_block]
set die_top [[$block getDieArea] yMax]
set notch_edge [dbu [lindex [notch_corner] 0]]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set rails [lmap box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M2"} continue
      if {[$box yMax] <= $die_top || $notch_edge - [$box xMax] > [dbu 0.1]} continue
      set box
    }]
    foreach box $rails {
      set shape [list [$box getTechLayer] [$box xMin] [$box yMin] [expr {[$box xMax] - [dbu 0.02]}] [$box yMax] [$box getWireShapeType]]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire {*}$shape
    }
  }
}

# SOUTH M8
# Where a setting asks, the M8 straps whose centre lies below a height are widened about
# their centre, for the inverse banks' current to the bumps. The M9 straps end at their
# last M8 crossing beside the notch, far north of these, so they keep their shapes.
if {[info exists south_m8]} {
  lassign $south_m8 m8_width m8_top
  set widened 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$centre >= [dbu $m8_top]} continue
        set half [expr {[dbu $m8_width] / 2}]
        set shape [list [$box getTechLayer] [$box xMin] [expr {$centre - $half}] [$box xMax] [expr {$centre + $half}] [$box getWireShapeType]]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire {*}$shape
        incr widened
      }
    }
  }
  puts "GRID: $widened M8 straps widened to $m8_width um below y = $m8_top um"
}

check_supply
