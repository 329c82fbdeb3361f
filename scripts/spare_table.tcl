proc fail {message} {
  puts "SPARES: FAIL, $message"
  exit 1
}

set usage "usage: spare_table.tcl ?-taken FILE? LEVEL DEF SETUP CELL_LEF..."
set taken_file ""
set option [lsearch -exact $argv -taken]
if {$option >= 0} {
  if {$option + 1 >= [llength $argv]} {
    fail $usage
  }
  set taken_file [lindex $argv $option+1]
  set argv [lreplace $argv $option $option+1]
}
if {[llength $argv] < 4} {
  fail $usage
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
set spare_clock [$settings eval {expr {[info exists spare_clock] ? $spare_clock : ""}}]
interp delete $settings
set kinds {}
foreach {kind master count tie} $spare_mix {
  lappend kinds $kind
  dict set wanted $kind [list $master $count]
  dict set ties $kind $tie
}

# ECO DATA
# Only the take records matter here. A record may end in a comment.
set faults {}
set takes [dict create]
set served [dict create]
if {$taken_file ne ""} {
  if {[catch {open $taken_file} channel]} {
    fail "cannot read $taken_file"
  }
  set number 0
  foreach line [split [read $channel] \n] {
    incr number
    regsub {(^|\s)#.*$} $line {} line
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] ne "take"} continue
    if {[llength $words] != 3} {
      lappend faults "$taken_file line $number: a take gives exactly the spare and the cell it serves"
      continue
    }
    lassign $words - spare cell
    if {[dict exists $takes $spare]} {
      lappend faults "$taken_file line $number takes $spare again, after line [lindex [dict get $takes $spare] 1]"
      continue
    }
    dict set takes $spare [list $cell $number]
    dict set served $cell 0
  }
  close $channel
}

# CELL SIZES, CLASSES AND PINS
set masters [dict create]
set signal_pins [dict create]
foreach file $lef_files {
  set channel [open $file]
  set macro ""
  set pin ""
  foreach line [split [read $channel] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO { set macro [lindex $words 1]; set class ""; set pin ""; dict set signal_pins $macro {} }
      CLASS { if {$macro ne "" && $pin eq ""} { set class [lrange $words 1 end-1] } }
      SIZE {
        if {$macro ne ""} {
          dict set masters $macro [list [lindex $words 1] [lindex $words 3] $class]
        }
      }
      PIN { if {$macro ne ""} { set pin [lindex $words 1]; set direction ""; set use SIGNAL } }
      DIRECTION { if {$pin ne ""} { set direction [lindex $words 1] } }
      USE { if {$pin ne ""} { set use [lindex $words 1] } }
      END {
        if {$pin ne "" && [lindex $words 1] eq $pin} {
          if {$use ni {POWER GROUND}} {
            dict lappend signal_pins $macro [list $pin $direction $use]
          }
          set pin ""
        } elseif {[lindex $words 1] eq $macro} {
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
set spare_centers [dict create]
set area 0.0
set in_components 0
set in_nets 0
set net ""
set clock_nets [dict create]
set spare_wiring [dict create]
set spare_nets [dict create]
foreach line [split $text \n] {
  if {[regexp {^COMPONENTS } $line]} { set in_components 1; continue }
  if {[regexp {^END COMPONENTS} $line]} { set in_components 0; continue }
  if {[regexp {^NETS } $line]} { set in_nets 1; continue }
  if {[regexp {^END NETS} $line]} { set in_nets 0; continue }

  if {$in_components} {
    if {![regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> name master x y]} continue
    if {[dict exists $served $name]} {
      dict set served $name 1
    }
    if {![dict exists $masters $master]} continue
    lassign [dict get $masters $master] width height class
    set center [list [expr {double($x) / $units + $width / 2}] [expr {double($y) / $units + $height / 2}]]
    if {[regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} $name -> group kind]} {
      dict lappend spares $group [list $kind $master {*}$center $name]
      dict set spare_masters $name $master
      dict set spare_centers $name $center
      set area [expr {$area + $width * $height}]
    } elseif {[lindex $class 0] eq "CORE" && [lindex $class 1] ni {SPACER WELLTAP}} {
      lappend cells $center
    }
  }

  # Pins of the nets that touch a spare, and which nets are clock nets. The pins come
  # before the first property of a net.
  if {$in_nets} {
    if {[regexp {^\s*- (\S+)(.*)$} $line -> name line]} {
      set net $name
      set pins {}
      set listing 1
      set touches 0
    }
    if {$net ne ""} {
      if {$listing} {
        set end [string first " + " $line]
        if {$end >= 0} {
          set listing 0
          set line_pins [string range $line 0 $end]
        } else {
          set line_pins $line
        }
        foreach {- instance pin} [regexp -all -inline {\( (\S+) (\S+) \)} $line_pins] {
          lappend pins [list $instance $pin]
          if {[dict exists $spare_masters $instance]} {
            dict set spare_wiring $instance $pin $net
            set touches 1
          } elseif {$instance eq "PIN" && $pin eq $spare_clock} {
            dict set clock_nets $net 1
          }
        }
      }
      if {[string first "+ USE CLOCK" $line] >= 0} {
        dict set clock_nets $net 1
      }
      if {[string match *\; [string trim $line]]} {
        if {$touches} {
          dict set spare_nets $net $pins
        }
        set net ""
      }
    }
  }
}
unset text
if {![llength $cells]} {
  fail "$def_file holds no standard cell"
}

# FREE AND TAKEN SPARES
# A spare is free when each input is on a tie net of its own group, a clock input is on
# a clock net, and each output is open. A tie cell is free when it drives the tie net of
# its own group and nothing else.
proc pin_free {name group kind pin direction use} {
  global ties spare_wiring spare_nets clock_nets
  set net ""
  if {[dict exists $spare_wiring $name $pin]} {
    set net [dict get $spare_wiring $name $pin]
  }
  if {[dict get $ties $kind] eq "-"} {
    if {$net ne "spare_${group}_$kind"} {
      return 0
    }
    foreach other [dict get $spare_nets $net] {
      if {![string match spare_${group}_* [lindex $other 0]]} {
        return 0
      }
    }
    return 1
  }
  if {$direction ne "INPUT"} {
    return [expr {$net eq ""}]
  }
  if {$use eq "CLOCK"} {
    return [dict exists $clock_nets $net]
  }
  return [expr {$net in [list spare_${group}_tiehi spare_${group}_tielo]}]
}

set taken {}
set free_spares [dict create]
dict for {group members} $spares {
  foreach member $members {
    lassign $member kind master x y name
    set free 1
    foreach entry [dict get $signal_pins $master] {
      if {![pin_free $name $group $kind {*}$entry]} {
        set free 0
        break
      }
    }
    if {$free} {
      dict lappend free_spares $group $member
    } else {
      lappend taken $name
    }
  }
}
set taken [lsort -dictionary $taken]

# A taken spare is a functional cell now, which a later fix may touch.
foreach name $taken {
  lappend cells [dict get $spare_centers $name]
}

foreach name $taken {
  if {[dict exists $takes $name]} continue
  if {$taken_file eq ""} {
    lappend faults "a taken spare counted as free: $name is wired into the design, and no ECO data names it"
  } else {
    lappend faults "a taken spare counted as free: $name is wired into the design, and $taken_file does not take it"
  }
}
dict for {name take} $takes {
  lassign $take cell number
  if {![dict exists $spare_masters $name]} {
    lappend faults "$taken_file line $number takes $name, which is no spare of $def_file"
  } elseif {$name ni $taken} {
    lappend faults "$taken_file line $number takes $name, which the DEF shows free"
  }
  if {![dict get $served $cell]} {
    lappend faults "$taken_file line $number serves $cell, which is no placed cell of $def_file"
  }
}

# Spare flops whose clock net a tree cell drives.
set on_tree [dict create]
dict for {name pins} $spare_nets {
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
set flops_on_tree 0
dict for {name master} $spare_masters {
  if {![string match SDF* $master] || $name in $taken} continue
  incr flop_count
  if {[dict exists $on_tree $name]} {
    incr flops_on_tree
  } else {
    lappend flops_off_tree $name
  }
}

# GROUPS
# The mix and the centres count every spare of a group, taken or free. Reach counts
# only the free ones.
set group_faults {}
set centers [dict create]
set holders [dict create]
set free_holders [dict create]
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
  set free_counts [dict create]
  if {[dict exists $free_spares $group]} {
    foreach member [dict get $free_spares $group] {
      dict incr free_counts [lindex $member 0]
    }
  }
  foreach kind $kinds {
    set held [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    set count [lindex [dict get $wanted $kind] 1]
    if {$held < $count} {
      lappend group_faults "group $group holds $held of $count $kind"
    }
    if {$held} {
      dict lappend holders $kind $group
    }
    if {[dict exists $free_counts $kind]} {
      dict lappend free_holders $kind $group
    }
  }
}

# DISTANCES
# The largest distance from a standard cell's centre to the centre of the nearest group
# that holds a free spare of the kind, in a straight line. Kinds held by the same groups
# share the figure.
set farthest [dict create]
set reached [dict create]
set sharing [dict create]
foreach kind $kinds {
  if {![dict exists $free_holders $kind]} {
    if {[dict exists $holders $kind]} {
      lappend faults "$level has no free $kind spare"
    } else {
      lappend faults "$level has no $kind spare"
    }
    dict set farthest $kind [list Inf {}]
    continue
  }
  set groups [lsort -integer [dict get $free_holders $kind]]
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
# The reach is the placement's target, judged on a layout before any ECO. Once an ECO has
# taken spares, the reach of what is left is reported and judged by no one.
set reach_left {}
dict for {groups shared} $sharing {
  lassign [dict get $reached $groups] worst worst_cell
  if {$worst > $spare_reach} {
    set miss [format "a cell at (%.1f, %.1f) lies %.1f um from the nearest group with %s, over the reach of %s um" \
      {*}$worst_cell $worst [join $shared {, }] $spare_reach]
    if {[llength $taken]} {
      lappend reach_left $miss
    } else {
      lappend faults $miss
    }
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
  if {[dict exists $free_holders $kind]} {
    set groups_of_kind [llength [dict get $free_holders $kind]]
    foreach group [dict get $free_holders $kind] {
      foreach member [dict get $free_spares $group] {
        incr cells_of_kind [expr {[lindex $member 0] eq $kind}]
      }
    }
  }
  puts [format "  %-6s %-20s %9d %6d %6d %12.1f" $kind $master $count $cells_of_kind $groups_of_kind \
    [lindex [dict get $farthest $kind] 0]]
}
puts [format "  spare flops on the clock tree: %d of %d" $flops_on_tree $flop_count]

# TAKEN SPARES
if {$taken_file ne "" || [llength $taken]} {
  puts [format "  spares taken: %d of %d, left out of the counts above" [llength $taken] [dict size $spare_masters]]
}
if {[llength $taken]} {
  puts [format "  %-20s %-6s %5s  %-36s %s" spare kind group serves nets]
  foreach name $taken {
    regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} $name -> group kind
    set cell [expr {[dict exists $takes $name] ? [lindex [dict get $takes $name] 0] : "-"}]
    set nets [lmap entry [dict get $signal_pins [dict get $spare_masters $name]] {
      set pin [lindex $entry 0]
      string cat $pin = [expr {[dict exists $spare_wiring $name $pin] ? [dict get $spare_wiring $name $pin] : "-"}]
    }]
    puts [format "  %-20s %-6s %5s  %-36s %s" $name $kind $group $cell [join $nets]]
  }
}

foreach miss $reach_left {
  puts "SPARES: reach left after the ECO: $miss"
}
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
