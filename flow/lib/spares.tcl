# QUERIES
proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc spare_instances {} {
  return [lmap inst [[ord::get_db_block] getInsts] {
    if {![is_spare $inst]} continue
    set inst
  }]
}

proc spare_area {} {
  set area 0.0
  foreach inst [spare_instances] {
    set area [expr {$area + [master_area [$inst getMaster]]}]
  }
  return $area
}

# Standard cells that a fix could touch: no macro, tap, fill or spare.
proc spare_served_cells {} {
  return [lmap inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isEndCap] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[is_spare $inst] || ![$inst isPlaced]} continue
    set inst
  }]
}

proc spare_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FREE ROW AREA
# Boxes that keep spares out: macros with their halo and every placement blockage, soft
# ones too, since those hold room for hold buffers.
proc spare_keepouts {halo} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc spare_kept_out {keepouts x y} {
  foreach box $keepouts {
    lassign $box left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      return 1
    }
  }
  return 0
}

# Row pieces by the bottom of their row, for a quick test of whether a point lies on one.
proc spare_row_index {} {
  set index [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend index [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $index
}

proc spare_on_rows {index origin height x y} {
  set bottom [expr {$origin + ($y - $origin) / $height * $height}]
  if {![dict exists $index $bottom]} {
    return 0
  }
  foreach span [dict get $index $bottom] {
    lassign $span left right
    if {$x >= $left && $x < $right} {
      return 1
    }
  }
  return 0
}

# Nearest legal site to a point, as {x y}, on a row piece that the point lies on or, with
# anywhere set, on any row. Empty when there is none.
proc spare_site {x y keepouts {anywhere 0}} {
  set best ""
  set best_distance {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set inside [expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}]
    if {!$anywhere && !$inside} continue
    set site [[$row getSite] getWidth]
    set column [expr {round(double(min(max($x, [$box xMin]), [$box xMax] - $site) - [$box xMin]) / $site)}]
    set site_x [expr {[$box xMin] + $column * $site}]
    set site_y [$box yMin]
    if {[spare_kept_out $keepouts $site_x $site_y]} continue
    set distance [expr {hypot($site_x - $x, $site_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best [list $site_x $site_y]
      set best_distance $distance
    }
  }
  return $best
}

# GROUPS
# One group of the mix, named spare_INDEX_KIND_N. Inputs are tied through the group's own
# tie cells, outputs are left open, and each flop's clock pin joins the clock net, so
# that the tree builder takes it as a sink.
proc spare_group_create {index x y mix clock_net} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set ties [dict create]
  set cells {}
  foreach {kind master count tie} $mix {
    if {$tie ne "-"} continue
    set cell [odb::dbInst_create $block [$db findMaster $master] spare_${index}_${kind}_0]
    set net [odb::dbNet_create $block spare_${index}_${kind}]
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    dict set ties [string map {tiehi high tielo low} $kind] $net
    lappend cells $cell
  }

  foreach {kind master count tie} $mix {
    if {$tie eq "-"} continue
    for {set number 0} {$number < $count} {incr number} {
      set cell [odb::dbInst_create $block [$db findMaster $master] spare_${index}_${kind}_${number}]
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect [dict get $ties $tie]
        }
      }
      lappend cells $cell
    }
  }

  # Two rows of cells side by side around the point, for the legalizer to settle.
  set width 0
  foreach cell $cells {
    incr width [[$cell getMaster] getWidth]
  }
  set height [[[lindex $cells 0] getMaster] getHeight]
  set left [expr {$x - $width / 4}]
  set offset 0
  set row 0
  foreach cell $cells {
    if {$row == 0 && $offset >= $width / 2} {
      set row 1
      set offset 0
    }
    $cell setLocation [expr {$left + $offset}] [expr {$y + $row * $height}]
    $cell setPlacementStatus PLACED
    incr offset [[$cell getMaster] getWidth]
  }
  return $cells
}

# Centroid of the placed cells whose names match a pattern, or empty. The database keeps
# a backslash before each bracket of a name, which the pattern leaves out.
proc spare_centroid {pattern} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced] || ![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
    lassign [spare_center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {!$count} {
    return ""
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# Distance from a point to the nearest of a list of points.
proc spare_nearest {points x y} {
  set nearest Inf
  foreach point $points {
    lassign $point px py
    set nearest [expr {min($nearest, hypot($px - $x, $py - $y))}]
  }
  return $nearest
}

# PLACEMENT
# A staggered grid of the pitch over the die, each row of points shifted by half a pitch,
# gives a group at every point that lies on free row area. Each dense pattern adds a group
# at the centroid of its cells. Cells and free rows that are still farther than the aim
# from every group then get groups of their own.
proc place_spare_groups {pitch aim halo mix dense_patterns clock_port} {
  set block [ord::get_db_block]
  set keepouts [spare_keepouts [dbu $halo]]
  set clock_net [[$block findBTerm $clock_port] getNet]

  # CELLS TO SERVE
  # Global placement can leave cells over a macro, which legalization moves to the rows
  # beside it. Such a cell is counted at the nearest free site.
  set rows [spare_row_index]
  set origin [tcl::mathfunc::min {*}[dict keys $rows]]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set cells {}
  foreach inst [spare_served_cells] {
    set center [spare_center $inst]
    if {![spare_on_rows $rows $origin $height {*}$center]} {
      set center [spare_site {*}$center $keepouts 1]
    }
    lappend cells $center
  }

  # Repair and legalization also put cells into rows that are empty now, so free row
  # area counts too, at points 4 um apart along every eighth row.
  set sample [dbu 4.0]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {([$box yMin] - $origin) / $height % 8} continue
    set y [expr {[$box yMin] + $height / 2}]
    for {set x [expr {[$box xMin] + $sample / 2}]} {$x < [$box xMax]} {incr x $sample} {
      lappend cells [list $x $y]
    }
  }

  set step [dbu $pitch]
  set die [$block getDieArea]

  # GRID
  set points {}
  set row_step [expr {round($step * sqrt(3) / 2)}]
  set row 0
  for {set y [expr {[$die yMin] + $row_step / 2}]} {$y < [$die yMax]} {incr y $row_step} {
    set shift [expr {$row % 2 ? $step / 2 : 0}]
    incr row
    for {set x [expr {[$die xMin] + $step / 4 + $shift}]} {$x < [$die xMax]} {incr x $step} {
      if {[spare_kept_out $keepouts $x $y]} continue
      set site [spare_site $x $y $keepouts]
      if {$site eq ""} continue
      lappend points $site
    }
  }
  set grid [llength $points]

  # DENSE GROUPS
  foreach pattern $dense_patterns {
    set centroid [spare_centroid $pattern]
    if {$centroid eq ""} {
      error "SPARES: no placed cell matches $pattern"
    }
    lappend points [spare_site {*}$centroid $keepouts 1]
  }
  set dense [expr {[llength $points] - $grid}]

  # CELLS OUT OF REACH
  # Cells are counted in bins of 2 um. Of the bins still out of reach, the one whose
  # group would bring the most cells within the aim gets a group, until none is left.
  set bin [dbu 2.0]
  set weights [dict create]
  foreach cell $cells {
    lassign $cell x y
    set key [list [expr {$x / $bin * $bin + $bin / 2}] [expr {$y / $bin * $bin + $bin / 2}]]
    dict incr weights $key
  }
  set open {}
  dict for {key weight} $weights {
    if {[spare_nearest $points {*}$key] > [dbu $aim]} {
      lappend open $key
    }
  }
  set reached [dict create]
  foreach candidate $open {
    lassign $candidate cx cy
    dict set reached $candidate [lmap key $open {
      lassign $key x y
      if {hypot($x - $cx, $y - $cy) > [dbu $aim]} continue
      set key
    }]
  }
  set left [dict create]
  foreach key $open {
    dict set left $key 1
  }
  while {[dict size $left]} {
    set best ""
    set best_weight 0
    dict for {candidate keys} $reached {
      set weight 0
      foreach key $keys {
        if {[dict exists $left $key]} {
          incr weight [dict get $weights $key]
        }
      }
      if {$weight > $best_weight} {
        set best $candidate
        set best_weight $weight
      }
    }
    foreach key [dict get $reached $best] {
      dict unset left $key
    }
    dict unset reached $best
    set site [spare_site {*}$best $keepouts 1]
    if {$site ni $points} {
      lappend points $site
    }
  }
  set added [expr {[llength $points] - $grid - $dense}]

  # CELLS
  set index 0
  foreach point $points {
    spare_group_create $index {*}$point $mix $clock_net
    incr index
  }

  global_connect

  # DONT TOUCH
  # The flops stay free for the tree builder, which takes them as sinks.
  set fixed {}
  foreach inst [spare_instances] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      lappend fixed [$inst getName]
    }
  }
  set_dont_touch [get_cells $fixed]
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
      set_dont_touch [get_nets [$net getName]]
    }
  }
  puts [format "CELLS: %d spare groups, %d on the grid, %d at dense modules, %d for cells out of reach" \
    [llength $points] $grid $dense $added]
  report_spares
}

# REPORT
proc report_spares {} {
  set kinds [dict create]
  set groups [dict create]
  foreach inst [spare_instances] {
    if {[regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> group kind]} {
      dict incr kinds $kind
      dict set groups $group 1
    }
  }
  set counts [lmap kind [lsort [dict keys $kinds]] { string cat $kind " " [dict get $kinds $kind] }]
  puts [format "CELLS: %d spare cells in %d groups, %.1f um2 (%s)" [llength [spare_instances]] \
    [dict size $groups] [spare_area] [join $counts {, }]]
}
