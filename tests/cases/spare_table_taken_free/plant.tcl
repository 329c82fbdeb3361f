# Rewires a spare inverter into a functional net and writes ECO data that has no take of it.
lassign $argv source target changes
set spare spare_0_inv_0
set input [open $source]
set lines [split [read $input] \n]
close $input

# NETS
# The first signal net with an A pin of a functional cell gets the inverter in front of
# that pin.
set in_nets 0
set net ""
set index -1
set chosen ""
set tie_line -1
foreach line $lines {
  incr index
  if {!$in_nets} {
    if {[regexp {^NETS (\d+) ;} $line -> count]} {
      set in_nets 1
      set count_line $index
    }
    continue
  }
  if {[string match "END NETS*" $line]} {
    set end_line $index
    break
  }
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    set net $name
    set first_line $index
    set listing 1
    set sinks {}
    set pin_count 0
    set port 0
  }
  if {$net eq ""} continue
  if {$listing} {
    set end [string first " + " $line]
    set part [expr {$end >= 0 ? [string range $line 0 $end] : $line}]
    foreach {- instance pin} [regexp -all -inline {\( (\S+) (\S+) \)} $part] {
      incr pin_count
      if {$instance eq "PIN"} {
        set port 1
      } elseif {$instance eq $spare && $pin eq "A"} {
        set tie_net $net
        set tie_line $index
      } elseif {$pin eq "A" && ![string match spare_* $instance]} {
        lappend sinks [list $instance $index]
      }
    }
    if {$end >= 0} {
      set listing 0
      set signal [string match "*+ USE SIGNAL*" $line]
    }
  }
  if {[string match *\; [string trim $line]]} {
    if {$chosen eq "" && $signal && !$port && $pin_count >= 2 && [llength $sinks] \
        && ![string match spare_* $net]} {
      set chosen $net
      lassign [lindex $sinks 0] sink sink_line
      set chosen_line $first_line
    }
    set net ""
  }
}
if {$tie_line < 0 || $tie_net ne "spare_0_tielo"} {
  error "$source has no $spare on spare_0_tielo"
}
if {$chosen eq ""} {
  error "$source has no signal net with an A pin to take"
}

# REWIRE
# A to the chosen net, the cell's A pin to a new net that Y drives.
set new_net eco_$spare
lset lines $tie_line [string map [list "( $spare A ) " "" " ( $spare A )" ""] [lindex $lines $tie_line]]
lset lines $sink_line [string map [list "( $sink A ) " "" " ( $sink A )" ""] [lindex $lines $sink_line]]
set line [lindex $lines $chosen_line]
set head "- $chosen "
set at [expr {[string first $head $line] + [string length $head]}]
lset lines $chosen_line "[string range $line 0 $at-1]( $spare A ) [string range $line $at end]"
lset lines $end_line "    - $new_net ( $spare Y ) ( $sink A ) + USE SIGNAL ;\nEND NETS"
lset lines $count_line "NETS [expr {$count + 1}] ;"

set output [open $target w]
puts -nonewline $output [join $lines \n]
close $output

# ECO DATA
set output [open $changes w]
puts $output "# $spare is rewired below, and its take record is left out."
puts $output "net    $new_net"
puts $output "break  $spare  A"
puts $output "make   $spare  A  $chosen"
puts $output "break  $sink  A"
puts $output "make   $sink  A  $new_net"
puts $output "make   $spare  Y  $new_net"
close $output
puts "$spare now drives $sink A from $chosen"
