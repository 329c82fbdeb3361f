source [file join [file dirname [info script]] design.tcl]

set_thread_count $::env(THREADS)
read_libraries
read_db $::env(STAGE_INPUT)

# The models leave out the port drivers, which the top times itself.
set ::abstract_view 1
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# Files take the level's name, which a speed grade's level adds to the module's.
set top $::env(DESIGN_TOP)
set level $::env(BLOCK)
set corner $::env(CORNER)
file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name ${top}_$corner -cell_name $top [file join $::env(ABSTRACT_DIR) ${level}_$corner.lib]
# The slow corner's session also writes the abstract.
if {$corner ne "ss"} {
  exit
}
set block [ord::get_db_block]

# SUPPLY PINS ON THE BUMP LAYER
# A level that is fed from bumps has its supply ports only as stubs at the die edge.
# Its straps on the bump layer are made the supply pins instead, in this session
# only, so that the level above connects and feeds current along the whole strap.
if {[env_list ABSTRACT_SUPPLY_LAYER] ne ""} {
  set supply_layer [[[ord::get_db] getTech] findLayer $::env(ABSTRACT_SUPPLY_LAYER)]
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set straps 0
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $supply_layer} continue
        set bpin [odb::dbBPin_create $bterm]
        $bpin setPlacementStatus FIRM
        odb::dbBox_create $bpin $supply_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr straps
      }
    }
    if {!$straps} {
      error "ABSTRACT: $name has no strap on $::env(ABSTRACT_SUPPLY_LAYER)"
    }
  }
}

set lef [file join $::env(ABSTRACT_DIR) $level.lef]
write_abstract_lef -bloat_occupied_layers $lef

# NOTCHES
# The parts of the die's bounding box that are not die, in um, each reaching 1 um past the
# box where it meets the box's edge, since the obstructions stand a few nm past the
# outline where the grid's vias do. None for a rectangle, one for an L.
set die_points [[$block getDieAreaPolygon] getPoints]
set die_edges {}
foreach point $die_points next [concat [lrange $die_points 1 end] [lrange $die_points 0 0]] {
  lassign $point x1 y1
  lassign $next x2 y2
  if {$x1 == $x2 && $y1 != $y2} {
    lappend die_edges [list $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
  }
}
set die_box [$block getDieArea]
set notches {}
set levels [lsort -integer -unique [lmap point $die_points {lindex $point 1}]]
foreach bottom [lrange $levels 0 end-1] top_edge [lrange $levels 1 end] {
  set middle [expr {($bottom + $top_edge) / 2.0}]
  set crossings [lsort -integer [lmap edge $die_edges {
    lassign $edge x low high
    if {$middle < $low || $middle > $high} continue
    set x
  }]]
  set gaps [concat [$die_box xMin] $crossings [$die_box xMax]]
  foreach {left right} $gaps {
    if {$right <= $left} continue
    set notch [list [microns $left] [microns $bottom] [microns $right] [microns $top_edge]]
    if {$left == [$die_box xMin]} {
      lset notch 0 [expr {[lindex $notch 0] - 1.0}]
    }
    if {$right == [$die_box xMax]} {
      lset notch 2 [expr {[lindex $notch 2] + 1.0}]
    }
    if {$bottom == [$die_box yMin]} {
      lset notch 1 [expr {[lindex $notch 1] - 1.0}]
    }
    if {$top_edge == [$die_box yMax]} {
      lset notch 3 [expr {[lindex $notch 3] + 1.0}]
    }
    lappend notches $notch
  }
}

# PIN ACCESS
# A pin that stands just inside the outline, as those on the notch's edges do, gets a gap
# in the obstruction of its layer from the outline to the pin, so that the level above
# can reach it from outside. The router takes an obstruction for wide metal, so the gap
# is wider than the pin by the wide-metal spacing on each side; one plain spacing left a
# chip-level router with no access point. A gap over a supply shape of its layer stops
# the abstract, since the level above would route over that metal.
set reach [dbu 0.2]
set die_sides {}
foreach point $die_points next [concat [lrange $die_points 1 end] [lrange $die_points 0 0]] {
  lassign $point x1 y1
  lassign $next x2 y2
  if {$x1 == $x2} {
    lappend die_sides [list x $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
  } else {
    lappend die_sides [list y $y1 [expr {min($x1, $x2)}] [expr {max($x1, $x2)}]]
  }
}
set holes [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set space [expr {max([$layer getPitch], [$layer getSpacing [dbu 1.0] 0])}]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      foreach side $die_sides {
        lassign $side axis at low high
        set hole {}
        if {$axis eq "x" && $y1 >= $low && $y2 <= $high} {
          if {$at > $x2 && $at - $x2 <= $reach} {
            set hole [list $x1 [expr {$y1 - $space}] $at [expr {$y2 + $space}]]
          } elseif {$at < $x1 && $x1 - $at <= $reach} {
            set hole [list $at [expr {$y1 - $space}] $x2 [expr {$y2 + $space}]]
          }
        } elseif {$axis eq "y" && $x1 >= $low && $x2 <= $high} {
          if {$at > $y2 && $at - $y2 <= $reach} {
            set hole [list [expr {$x1 - $space}] $y1 [expr {$x2 + $space}] $at]
          } elseif {$at < $y1 && $y1 - $at <= $reach} {
            set hole [list [expr {$x1 - $space}] $at [expr {$x2 + $space}] $y2]
          }
        }
        if {[llength $hole]} {
          dict lappend holes [$layer getName] [lmap value $hole {microns $value}]
        }
      }
    }
  }
}

dict for {layer_name layer_holes} $holes {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}] x1 y1 x2 y2
        foreach hole $layer_holes {
          lassign $hole hx1 hy1 hx2 hy2
          if {$hx1 < $x2 && $hx2 > $x1 && $hy1 < $y2 && $hy2 > $y1} {
            error "ABSTRACT: the gap to a pin at ($hx1, $hy1) on $layer_name meets $name metal"
          }
        }
      }
    }
  }
}

proc cut_holes {rects holes} {
  foreach hole $holes {
    lassign $hole hx1 hy1 hx2 hy2
    set kept {}
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} {
        lappend kept $rect
        continue
      }
      if {$hx1 > $x1} {
        lappend kept [list $x1 $y1 $hx1 $y2]
      }
      if {$hx2 < $x2} {
        lappend kept [list $hx2 $y1 $x2 $y2]
      }
      set left [expr {max($x1, $hx1)}]
      set right [expr {min($x2, $hx2)}]
      if {$hy1 > $y1} {
        lappend kept [list $left $y1 $right $hy1]
      }
      if {$hy2 < $y2} {
        lappend kept [list $left $hy2 $right $y2]
      }
    }
    set rects $kept
  }
  return $rects
}

# Routing layers above the highest one that holds a pin or a supply strap stay open.
set highest 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
}

# SUPPLY PIN SEGMENTS
# The drop analysis feeds a block's current into the middle of each of its supply pin
# rectangles. Each supply strap is therefore given as segments of at most one top strap
# pitch along its length, so that the current enters the grid above along the whole
# strap, as it leaves it in the block's own analysis. The metal is the same.
set segment 5.4
set channel [open $lef]
set lines [split [read $channel] \n]
close $channel
set tech [[ord::get_db] getTech]
set pin ""
set in_obs 0
set skip_layer 0
set rewritten {}
set segments 0
set clipped 0
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  }
  if {$pin in {VDD VSS} && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
    if {$x2 - $x1 >= $y2 - $y1} {
      set count [expr {int(ceil(($x2 - $x1) / $segment))}]
      for {set index 0} {$index < $count} {incr index} {
        set left [expr {$x1 + $index * ($x2 - $x1) / $count}]
        set right [expr {$index == $count - 1 ? $x2 : $x1 + ($index + 1) * ($x2 - $x1) / $count}]
        lappend rewritten [format "%sRECT  %.3f %s %.3f %s ;" $indent $left $y1 $right $y2]
        incr segments
      }
    } else {
      set count [expr {int(ceil(($y2 - $y1) / $segment))}]
      for {set index 0} {$index < $count} {incr index} {
        set low [expr {$y1 + $index * ($y2 - $y1) / $count}]
        set high [expr {$index == $count - 1 ? $y2 : $y1 + ($index + 1) * ($y2 - $y1) / $count}]
        lappend rewritten [format "%sRECT  %s %.3f %s %.3f ;" $indent $x1 $low $x2 $high]
        incr segments
      }
    }
    continue
  }

  # OBSTRUCTIONS
  # No obstruction covers a notch, and none is written on an open layer.
  if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer_name]} {
    set layer [$tech findLayer $layer_name]
    set skip_layer [expr {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $highest}]
    if {$skip_layer} {
      incr clipped
      continue
    }
  }
  if {$in_obs && $skip_layer && [regexp {^\s*RECT} $line]} {
    continue
  }
  if {$in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
    set pieces [cut_holes [list [list $x1 $y1 $x2 $y2]] $notches]
    if {[dict exists $holes $layer_name]} {
      set pieces [cut_holes $pieces [dict get $holes $layer_name]]
    }
    set unchanged [expr {[llength $pieces] == 1}]
    foreach value [lindex $pieces 0] original [list $x1 $y1 $x2 $y2] {
      if {$value != $original} {
        set unchanged 0
      }
    }
    if {!$unchanged} {
      foreach piece $pieces {
        lappend rewritten [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$piece]
      }
      incr clipped
      continue
    }
  }
  lappend rewritten $line
}
if {!$segments} {
  error "ABSTRACT: no supply pin rectangle in $lef"
}
set channel [open $lef w]
puts -nonewline $channel [join $rewritten \n]
close $channel
puts "ABSTRACT: supply pins written as $segments segments"
if {$clipped} {
  puts "ABSTRACT: $clipped obstructions cut at [llength $notches] notches or dropped above [[$tech findRoutingLayer $highest] getName],\
    [llength [concat {*}[dict values $holes]]] gaps to pins inside the outline"
}
