# Bit 63 of the read data of engine 2's send buffer is cut from the macro and tied high.
set netlist [lindex $argv 0]
set channel [open $netlist]
set text [read $channel]
close $channel

set instance "\\g_engine\[2\].u_send.u_rf "
set start [string first "\n fakeregfile_128x64 $instance" $text]
if {$start < 0} {
  error "CASE: $netlist has no send buffer $instance"
}
if {![regexp -start $start -indices {\.rdata_out\(\{(\\\S+ |[^,\s]+)} $text -> bit]} {
  error "CASE: no read data bits at $instance"
}
lassign $bit first last
set net [string range $text $first $last]
set text [string replace $text $first $last planted_open]
set text "[string range $text 0 $start] wire planted_open;\n assign $net = 1'b1;[string range $text $start end]"

set channel [open $netlist w]
puts -nonewline $channel $text
close $channel
puts "CASE: $net, bit 63 of the read data of $instance, tied high"
