# The second flop of chain 3 takes the chain's input, so the first flop drops out.
set netlist [lindex $argv 0]
set channel [open $netlist]
set text [read $channel]
close $channel

# Start and end of the instance whose connection list holds the text at index.
proc instance_at {text index} {
  set start [string last "\n " $text $index]
  while {[string index $text [expr {$start + 2}]] eq " "} {
    set start [string last "\n " $text [expr {$start - 1}]]
  }
  return [list [expr {$start + 1}] [expr {[string first ");\n" $text $index] + 1}]]
}

# The first scan input that a net reaches through buffers.
proc scan_input_of {text net} {
  while 1 {
    set index [string first ".SI($net)" $text]
    if {$index >= 0} {
      return [instance_at $text $index]
    }
    set index [string first ".A($net)" $text]
    if {$index < 0} {
      error "CASE: $net reaches no scan input"
    }
    lassign [instance_at $text $index] start end
    set buffer [string range $text $start $end]
    if {![regexp {^ BUF\S+ } $buffer] || ![regexp {\.Y\(([^)]+)\)} $buffer -> net]} {
      error "CASE: $net reaches [lindex $buffer 1] before a scan input"
    }
  }
}

lassign [scan_input_of $text {scan_in[3]}] first_start first_end
set first [string range $text $first_start $first_end]
regexp {\.SI\(([^)]+)\)} $first -> chain_input
regexp {\.QN\(([^)]+)\)} $first -> first_output
lassign [scan_input_of $text $first_output] second_start second_end
set second [string range $text $second_start $second_end]
regsub {\.SI\([^)]+\)} $second ".SI($chain_input)" second
set text [string replace $text $second_start $second_end $second]

set channel [open $netlist w]
puts -nonewline $channel $text
close $channel
puts "CASE: [lindex $second 1] takes $chain_input and skips [lindex $first 1]"
