# Removes the NAND2 spares that stand in the western half of the die.
lassign $argv source target
set input [open $source]
set text [read $input]
close $input
if {![regexp {DIEAREA \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)} $text -> left right]} {
  error "$source has no die area"
}
set middle [expr {($left + $right) / 2}]

set lines {}
set removed 0
foreach line [split $text \n] {
  if {[regexp {^\s*- spare_\d+_nand2_\d+ \S+ .*\( (-?\d+) -?\d+ \)} $line -> x] && $x < $middle} {
    incr removed
    continue
  }
  lappend lines $line
}
if {!$removed} {
  error "$source has no NAND2 spare in its western half"
}
set text [join $lines \n]
regexp {COMPONENTS (\d+) ;} $text -> count
regsub {COMPONENTS \d+ ;} $text "COMPONENTS [expr {$count - $removed}] ;" text
set output [open $target w]
puts -nonewline $output $text
close $output
puts "$removed NAND2 spares removed"
