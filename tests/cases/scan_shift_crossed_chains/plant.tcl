# The top crosses the nets of u_part1's scan outputs 0 and 1.
set netlist [lindex $argv 0]
set channel [open $netlist]
set text [read $channel]
close $channel

set start [string first "\n idp_part u_part1 (" $text]
if {$start < 0} {
  error "CASE: the top has no u_part1"
}
set end [string first ");\n" $text $start]
set instance [string range $text $start $end]
if {![regexp -indices {\.scan_out\(\{([^\}]+)\}\)} $instance -> range]} {
  error "CASE: u_part1 has no connection list on scan_out"
}
set nets [lmap net [split [string range $instance {*}$range] ,] { string trim $net }]
set nets [lreplace $nets end-1 end [lindex $nets end] [lindex $nets end-1]]
set instance [string replace $instance {*}$range [join $nets ",\n    "]]
set text [string replace $text $start $end $instance]

set channel [open $netlist w]
puts -nonewline $channel $text
close $channel
puts "CASE: u_part1 scan_out\[0\] takes [lindex $nets end] and scan_out\[1\] [lindex $nets end-1]"
