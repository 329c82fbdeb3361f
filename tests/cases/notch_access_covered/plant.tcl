# The top's abstract with every obstruction drawn as on M1, so the pins inside the
# outline lie under the obstruction of their layer.
lassign $argv from to
set channel [open $from]
set lines [split [read $channel] \n]
close $channel
set in_obs 0
set layer ""
set m1 {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
  } elseif {$in_obs && $layer eq "M1" && [regexp {^\s*RECT} $line]} {
    lappend m1 $line
  }
}
set planted {}
set in_obs 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  }
  if {$in_obs && [regexp {^\s*RECT} $line]} continue
  lappend planted $line
  if {$in_obs && [regexp {^\s*LAYER\s+M\d} $line]} {
    lappend planted {*}$m1
  }
}
file mkdir [file dirname $to]
set channel [open $to w]
puts -nonewline $channel [join $planted \n]
close $channel
