# Every scan output gate takes 0 on its test_mode input, so it never opens.
set netlist [lindex $argv 0]
set channel [open $netlist]
set text [read $channel]
close $channel

# Whether a net carries test_mode, through buffers and pairs of inverters.
proc from_test_mode {text net} {
  set inversions 0
  while {$net ne "test_mode"} {
    set index [string first ".Y($net)" $text]
    if {$index < 0} {
      return 0
    }
    set start [string last "\n " $text $index]
    while {[string index $text [expr {$start + 2}]] eq " "} {
      set start [string last "\n " $text [expr {$start - 1}]]
    }
    set driver [string range $text $start [string first ";\n" $text $index]]
    if {![regexp {^\n (BUF|INV)} $driver -> kind] || ![regexp {\.A\(([^)]+)\)} $driver -> net]} {
      return 0
    }
    if {$kind eq "INV"} {
      incr inversions
    }
  }
  return [expr {$inversions % 2 == 0}]
}

set gates 0
set start 0
while {[regexp -indices -start $start {\n AND2x[0-9]+_ASAP7_75t_[A-Z]+ \\\S*u_scan_out_gate\.u_and +\([^;]*\);} $text range]} {
  lassign $range first last
  set instance [string range $text $first $last]
  regexp {^\n \S+ (\S+)} $instance -> name
  set closed 0
  foreach {connection pin net} [regexp -all -inline {\.([AB])\(([^)]+)\)} $instance] {
    if {[from_test_mode $text $net]} {
      set instance [string map [list $connection ".$pin\(1'b0)"] $instance]
      incr closed
    }
  }
  if {$closed != 1} {
    error "CASE: $name has $closed inputs on test_mode, not one"
  }
  set text [string replace $text $first $last $instance]
  set start [expr {$first + [string length $instance]}]
  incr gates
}
if {$gates != 40} {
  error "CASE: $gates scan output gates found, not 40"
}

set channel [open $netlist w]
puts -nonewline $channel $text
close $channel
puts "CASE: $gates scan output gates tied closed"
