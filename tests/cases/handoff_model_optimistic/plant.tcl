# The setup of the partition's bc_batch_valid asks 3.5 ps less at every slew.
lassign $argv source target
set channel [open $source]
set lines [split [read $channel] \n]
close $channel
set start [lsearch -exact $lines {    pin("bc_batch_valid") \{}]
set start [lsearch -start $start -exact $lines {        timing_type : setup_rising;}]
if {$start < 0} {
  error "no setup of bc_batch_valid in $source"
}
set first [expr {$start + 2}]
set last [lsearch -start $first -regexp $lines {^\s*\}}]
for {set index $first} {$index < $last} {incr index} {
  set line [lindex $lines $index]
  regexp {^([^"]*")([^"]*)(".*)$} $line -> head values tail
  set values [join [lmap value [split $values ,] {format %.2f [expr {$value - 3.5}]}] ,]
  lset lines $index $head$values$tail
}
file mkdir [file dirname $target]
set channel [open $target w]
puts -nonewline $channel [join $lines \n]
close $channel
