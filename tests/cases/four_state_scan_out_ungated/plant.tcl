# Every scan output gate is bypassed: a buffer from its chain input drives its output net.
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
  set chains {}
  foreach {connection pin net} [regexp -all -inline {\.([AB])\(([^)]+)\)} $instance] {
    if {![from_test_mode $text $net]} {
      lappend chains $net
    }
  }
  if {[llength $chains] != 1} {
    error "CASE: $name has [llength $chains] inputs off test_mode, not one"
  }
  set chain [lindex $chains 0]
  regexp {\.Y\(([^)]+)\)} $instance -> output
  set bypass "\n BUFx2_ASAP7_75t_R $name (.A($chain),\n    .Y($output));"
  set text [string replace $text $first $last $bypass]
  set start [expr {$first + [string length $bypass]}]
  incr gates
}
if {$gates != 40} {
  error "CASE: $gates scan output gates found, not 40"
}

set channel [open $netlist w]
puts -nonewline $channel $text
close $channel
puts "CASE: $gates scan output gates bypassed"
