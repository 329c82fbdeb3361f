# The partition's hand-off SDC sources a budget script that stands outside the hand-off.
lassign $argv source target
set channel [open $source]
set text [read $channel]
close $channel
file mkdir [file dirname $target]
set channel [open $target w]
puts $channel "source /missing/budgets/sdc.tcl"
puts -nonewline $channel $text
close $channel
