source [file join [file dirname [info script]] design.tcl]

# LAYOUT AND CORNERS
read_lef $::env(TECH_LEF)
foreach lef [concat [env_list CELL_LEF] [env_list MACRO_LEF]] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set corners [env_list CORNERS]
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [env_list LIBERTY_$corner] [env_list MACRO_LIB_$corner]] {
    read_liberty -corner $corner $lib
  }
  read_spef -corner $corner $::env(SPEF_FILE)
}

# COMMITTED CONSTRAINTS
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

set channel [open $::env(SDC_FILE)]
set text [read $channel]
close $channel

# SETTINGS FROM THE ENVIRONMENT
# The core period comes from the environment, which the chip does not share, so each
# reference to it is written as its value.
foreach {reference name} [regexp -all -inline {\$::env\((\w+)\)} $text] {
  if {![info exists ::env($name)]} {
    error "HANDOFF_SDC: $::env(SDC_FILE) reads $name from the environment, which is not set"
  }
  set text [string map [list $reference $::env($name)] $text]
}

# REFERENCE ARRIVALS
# Sign-off times each corner in a session of its own, where the budget script makes the
# register whose clock arrives nearest that corner's mean the reference pin of every
# budget. A -max budget then counts from the late arrival at that pin and a -min budget
# from the early one. The hand-off gives these as figures, one file a corner: no one
# register came within 1 ps of the script's picks at both SS and FF in the top's shift
# mode. The arrivals are measured by the script's own procs, so that the register is
# the one it picks. Returns {corner {register early late}} in the session's time unit.
proc reference_arrivals {clock corners} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    return {}
  }
  set arrivals {}
  dict for {pin unused} $pins {
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges $vertex rise $side] {
        lassign $key edge_clock corner edge
        if {$edge_clock eq $name && $edge eq "rise"} {
          dict set arrivals [sta::get_full_name $pin] $corner $side $time
        }
      }
    }
  }

  set found {}
  foreach corner $corners {
    set ranked {}
    dict for {pin times} $arrivals {
      if {![dict exists $times $corner]} continue
      set middle [expr {([dict get $times $corner min] + [dict get $times $corner max]) / 2}]
      lappend ranked [list [expr {abs($middle - [dict get $means $corner])}] $pin]
    }
    if {![llength $ranked]} {
      error "HANDOFF_SDC: $name reaches no register on a rising edge at $corner"
    }
    set pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
    dict set found $corner [list $pin [sta::time_sta_ui [dict get $arrivals $pin $corner min]] \
      [sta::time_sta_ui [dict get $arrivals $pin $corner max]]]
  }
  return $found
}

set budgets {}
foreach {line indent variable clock} [regexp -all -inline -line {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text] {
  dict set budgets $variable [list $clock [reference_arrivals $clock $corners]]
}
if {[llength [regexp -all -inline {at_mean_arrival} $text]] != [dict size $budgets]} {
  error "HANDOFF_SDC: $::env(SDC_FILE) calls the budget script outside a plain 'set VARIABLE \[at_mean_arrival CLOCK\]'"
}

# BUDGET SCRIPT AND SESSION FLAGS
set kept {}
foreach line [split $text \n] {
  if {[regexp {^\s*source\s+(\S+)} $line -> file]} {
    if {[file tail $file] ne "sdc.tcl"} {
      error "HANDOFF_SDC: $::env(SDC_FILE) sources $file, which the hand-off does not carry"
    }
    continue
  }
  lappend kept $line
}
set text [join $kept \n]

# The hand-off describes the routed layout, so its clocks are propagated without the
# flow's flag.
set guarded {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\s*\n\s*(set_propagated_clock [^\n]*)\n\s*\}}
if {[regexp $guarded $text]} {
  regsub $guarded $text {\1} text
} elseif {![regexp -line {^\s*set_propagated_clock} $text]} {
  set lines [split $text \n]
  set last [lindex [lsearch -all -regexp $lines {^\s*(create_clock|create_generated_clock|set_clock_uncertainty)\s}] end]
  if {$last eq ""} {
    error "HANDOFF_SDC: no clock in $::env(SDC_FILE)"
  }
  set text [join [linsert $lines $last+1 {set_propagated_clock [all_clocks]}] \n]
}

# A driving cell outside the abstract guard is put under it, so that the timing models
# can be written from this file without the port drivers.
set lines {}
set depth 0
foreach line [split $text \n] {
  if {[regexp {^\s*set_driving_cell\s} $line] && !$depth} {
    lappend lines "if \{!\[info exists ::abstract_view\] || !\$::abstract_view\} \{" "  [string trim $line]" "\}"
    continue
  }
  if {[regexp {::abstract_view} $line]} {
    incr depth
  } elseif {$depth && [regexp {^\s*\}\s*$} $line]} {
    incr depth -1
  }
  lappend lines $line
}
set text [join $lines \n]

# BUDGETS OF EACH CORNER
# An input's budget becomes its delay after the reference arrival, and an output's its
# delay before it. A budget line without -max or -min becomes one of each.
proc budget_line {indent command clock side value ports arrivals} {
  lassign $arrivals pin early late
  set arrival [expr {$side eq "max" ? $late : $early}]
  set delay [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
  return [format "%s%s -clock %s -%s %.2f %s" $indent $command $clock $side $delay $ports]
}

foreach corner $corners {
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+\w+\]\s*$} $line -> indent variable]} {
      lassign [dict get $budgets $variable] clock references
      if {![dict size $references]} {
        lappend lines "${indent}# $clock reaches no register: its budgets count from its edge"
        continue
      }
      lassign [dict get $references $corner] pin early late
      lappend lines [format "%s# At this corner %s reaches %s at %.2f early and %.2f late, from where its budgets count." \
        $indent $clock $pin $early $late]
      continue
    }
    if {![regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$} $line -> indent command variable rest]
        || ![dict exists $budgets $variable]} {
      lappend lines $line
      continue
    }
    if {![regexp {^(?:-(max|min)\s+)?([-\d.]+|\$\w+)\s+(\S.*)$} $rest -> side value ports]} {
      error "HANDOFF_SDC: unread budget '$line'"
    }
    # A budget held in a variable of the constraints takes the value that they set.
    if {[regexp {^\$(\w+)$} $value -> name]} {
      if {![info exists ::$name] || ![string is double -strict [set ::$name]]} {
        error "HANDOFF_SDC: budget '$line' names $name, which the constraints do not set to a number"
      }
      set value [set ::$name]
    }
    lassign [dict get $budgets $variable] clock references
    if {![dict size $references]} {
      lappend lines "${indent}$command -clock $clock [expr {$side eq {} ? {} : "-$side "}]$value $ports"
      continue
    }
    foreach one [expr {$side eq "" ? {max min} : $side}] {
      lappend lines [budget_line $indent $command $clock $one $value $ports [dict get $references $corner]]
    }
  }
  set written [join $lines \n]

  foreach word {at_mean_arrival mean_clock_arrival clock_tree_built /opt/ ::env} {
    if {[string first $word $written] >= 0} {
      error "HANDOFF_SDC: $word is left in the hand-off constraints"
    }
  }
  set file [string map [list @CORNER@ $corner] $::env(HANDOFF_SDC)]
  file mkdir [file dirname $file]
  set channel [open $file w]
  puts -nonewline $channel $written
  close $channel
  dict for {variable budget} $budgets {
    lassign $budget clock references
    if {[dict size $references]} {
      lassign [dict get $references $corner] pin early late
      puts [format "HANDOFF_SDC: %s %s from %s, %.2f early, %.2f late" $corner $clock $pin $early $late]
    }
  }
  puts "HANDOFF_SDC: wrote $file"
}
