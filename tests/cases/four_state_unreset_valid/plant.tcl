# The flop behind inv_tvalid loses its reset and is fed from its own output instead.
set netlist [lindex $argv 0]
set channel [open $netlist]
set text [read $channel]
close $channel

proc instance_at {text index} {
  set start [string last "\n " $text $index]
  while {[string index $text [expr {$start + 2}]] eq " "} {
    set start [string last "\n " $text [expr {$start - 1}]]
  }
  return [list [expr {$start + 1}] [expr {[string first ");\n" $text $index] + 1}]]
}

# Walk back from the port through buffers and inverters to the flop.
set net inv_tvalid
while 1 {
  set index [string first ".Y($net)" $text]
  if {$index < 0} {
    set index [string first ".QN($net)" $text]
  }
  if {$index < 0} {
    error "CASE: nothing drives $net"
  }
  lassign [instance_at $text $index] start end
  set instance [string range $text $start $end]
  if {[regexp {^ (SDFH|DFF)\S+ } $instance]} break
  if {![regexp {^ (BUF|INV)\S+ } $instance] || ![regexp {\.A\(([^)]+)\)} $instance -> net]} {
    error "CASE: inv_tvalid comes from [lindex $instance 0] rather than a flop"
  }
}

regexp {\.QN\(([^)]+)\)} $instance -> output
regsub {\.D\([^)]+\)} $instance ".D($output)" instance
regsub {\.RESETN\([^)]+\)} $instance ".RESETN(1'b1)" instance
set text [string replace $text $start $end $instance]

set channel [open $netlist w]
puts -nonewline $channel $text
close $channel
puts "CASE: [lindex $instance 1] takes its own output $output as data, with no reset"
