# One partition cell reads 0.65 V on VDD, 50 mV below the supply.
lassign $argv from to
file mkdir $to
foreach file [glob [file join $from *.voltage.csv]] {
  file copy -force $file $to
}
set file [file join $to VDD.voltage.csv]
set channel [open $file]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
lassign [split [lindex $lines 1] ,] instance terminal layer x y volts
lset lines 1 [join [list $instance $terminal $layer $x $y 0.650000] ,]
set channel [open $file w]
puts $channel [join $lines \n]
close $channel
