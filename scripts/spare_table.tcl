proc fail {message} {
  puts "SPARES: FAIL, $message"
  exit 1
}

if {[llength $argv] < 4} {
  fail "usage: spare_table.tcl LEVEL DEF SETUP CELL_LEF..."
}
lassign $argv level def_file setup_file
set lef_files [lrange $argv 3 end]

# SETTINGS
# The level's mix and reach come from its flow settings. Commands of the flow that the
# settings call are passed by.
set settings [interp create]
$settings eval {proc unknown {args} { return "" }}
if {[catch {$settings eval [list source $setup_file]} message]} {
  fail "cannot read $setup_file: $message"
}
foreach name {spare_mix spare_reach} {
  if {![$settings eval [list info exists $name]]} {
    fail "$setup_file sets no $name"
  }
  set $name [$settings eval [list set $name]]
}
interp delete $settings
set kinds {}
foreach {kind master count tie} $spare_mix {
  lappend kinds $kind
  dict set wanted $kind [list $master $count]
}

# CELL SIZES AND CLASSES
set masters [dict create]
foreach file $lef_files {
  set channel [open $file]
  set macro ""
  foreach line [split [read $channel] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO { set macro [lindex $words 1]; set class "" }
      CLASS { if {$macro ne ""} { set class [lrange $words 1 end-1] } }
      SIZE {
        if {$macro ne ""} {
          dict set masters $macro [list [lindex $words 1] [lindex $words 3] $class]
          set macro ""
        }
      }
    }
  }
  close $channel
}

# COMPONENTS
# Standard cells are those of the kit's LEF that are no fill, tap or spare. Spares are
# named spare_GROUP_KIND_N.
if {![file readable $def_file]} {
  fail "$def_file is missing"
}
set channel [open $def_file]
set text [read $channel]
close $channel
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units]} {
  fail "$def_file gives no units"
}
set cells {}
set spares [dict create]
set spare_masters [dict create]
set area 0.0
set in_components 0
set in_nets 0
set net ""
set clock_nets [dict create]
foreach line [split $text \n] {
  if {[regexp {^COMPONENTS } $line]} { set in_components 1; continue }
  if {[regexp {^END COMPONENTS} $line]} { set in_components 0; continue }
  if {[regexp {^NETS } $line]} { set in_nets 1; continue }
  if {[regexp {^END NETS} $line]} { set in_nets 0; continue }

  if {$in_components} {
    if {![regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> name master x y]} continue
    if {![dict exists $masters $master]} continue
    lassign [dict get $masters $master] width height class
    set center [list [expr {double($x) / $units + $width / 2}] [expr {double($y) / $units + $height / 2}]]
    if {[regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} $name -> group kind]} {
      dict lappend spares $group [list $kind $master {*}$center $name]
      dict set spare_masters $name $master
      set area [expr {$area + $width * $height}]
    } elseif {[lindex $class 0] eq "CORE" && [lindex $class 1] ni {SPACER WELLTAP}} {
      lappend cells $center
    }
  }

  # Each net's pins, for the spare flops' clock.
  if {$in_nets} {
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set net $name
      dict set clock_nets $net {}
    }
    if {$net ne ""} {
      foreach {- instance pin} [regexp -all -inline {\( (\S+) (\S+) \)} $line] {
        dict lappend clock_nets $net [list $instance $pin]
      }
    }
    if {[string match *\; [string trim $line]]} {
      set net ""
    }
  }
}
if {![llength $cells]} {
  fail "$def_file holds no standard cell"
}

# Spare flops whose clock net a tree cell drives.
set on_tree [dict create]
dict for {name pins} $clock_nets {
  set flops {}
  set tree 0
  foreach pin $pins {
    lassign $pin instance terminal
    if {$terminal eq "CLK" && [dict exists $spare_masters $instance]} {
      lappend flops $instance
    } elseif {$instance ne "PIN" && $terminal in {Y GCLK}} {
      set tree 1
    }
  }
  if {$tree} {
    foreach flop $flops {
      dict set on_tree $flop 1
    }
  }
}
set flops_off_tree {}
set flop_count 0
dict for {name master} $spare_masters {
  if {![string match SDF* $master]} continue
  incr flop_count
  if {![dict exists $on_tree $name]} {
    lappend flops_off_tree $name
  }
}

# GROUPS
set faults {}
set group_faults {}
set centers [dict create]
set holders [dict create]
dict for {group members} $spares {
  set sum_x 0.0
  set sum_y 0.0
  set counts [dict create]
  foreach member $members {
    lassign $member kind master x y name
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    dict incr counts $kind
    if {[dict exists $wanted $kind] && $master ne [lindex [dict get $wanted $kind] 0]} {
      lappend group_faults "$name is a $master, not a [lindex [dict get $wanted $kind] 0]"
    }
  }
  dict set centers $group [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  foreach kind $kinds {
    set held [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    set count [lindex [dict get $wanted $kind] 1]
    if {$held < $count} {
      lappend group_faults "group $group holds $held of $count $kind"
    }
    if {$held} {
      dict lappend holders $kind $group
    }
  }
}

# DISTANCES
# The largest distance from a standard cell's centre to the centre of the nearest group
# that holds the kind, in a straight line. Kinds held by the same groups share the figure.
set farthest [dict create]
set reached [dict create]
set sharing [dict create]
foreach kind $kinds {
  if {![dict exists $holders $kind]} {
    lappend faults "$level has no $kind spare"
    dict set farthest $kind [list Inf {}]
    continue
  }
  set groups [lsort -integer [dict get $holders $kind]]
  dict lappend sharing $groups $kind
  if {![dict exists $reached $groups]} {
    set points [lmap group $groups { dict get $centers $group }]
    set worst 0.0
    set worst_cell {}
    foreach cell $cells {
      lassign $cell x y
      set nearest Inf
      foreach point $points {
        lassign $point px py
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_cell $cell
      }
    }
    dict set reached $groups [list $worst $worst_cell]
  }
  dict set farthest $kind [dict get $reached $groups]
}
dict for {groups shared} $sharing {
  lassign [dict get $reached $groups] worst worst_cell
  if {$worst > $spare_reach} {
    lappend faults [format "a cell at (%.1f, %.1f) lies %.1f um from the nearest group with %s, over the reach of %s um" \
      {*}$worst_cell $worst [join $shared {, }] $spare_reach]
  }
}
if {[llength $flops_off_tree]} {
  lappend faults "[llength $flops_off_tree] spare flops have their clock on no tree cell, such as [lindex $flops_off_tree 0]"
}

# TABLE
puts [format "%s: %d spare groups, %d cells, %.1f um2, %d standard cells served, reach %s um" \
  $level [dict size $spares] [dict size $spare_masters] $area [llength $cells] $spare_reach]
puts [format "  %-6s %-20s %9s %6s %6s %12s" kind cell "per group" cells groups "farthest um"]
foreach kind $kinds {
  lassign [dict get $wanted $kind] master count
  set cells_of_kind 0
  set groups_of_kind 0
  if {[dict exists $holders $kind]} {
    set groups_of_kind [llength [dict get $holders $kind]]
    foreach group [dict get $holders $kind] {
      foreach member [dict get $spares $group] {
        incr cells_of_kind [expr {[lindex $member 0] eq $kind}]
      }
    }
  }
  puts [format "  %-6s %-20s %9d %6d %6d %12.1f" $kind $master $count $cells_of_kind $groups_of_kind \
    [lindex [dict get $farthest $kind] 0]]
}
puts [format "  spare flops on the clock tree: %d of %d" [dict size $on_tree] $flop_count]

foreach fault [concat $faults [lrange $group_faults 0 19]] {
  puts "SPARES: fault: $fault"
}
if {[llength $group_faults] > 20} {
  puts "SPARES: fault: and [expr {[llength $group_faults] - 20}] more in the groups"
}
set count [expr {[llength $faults] + [llength $group_faults]}]
if {$count} {
  fail "$level has $count faults"
}
puts "SPARES: $level pass"
