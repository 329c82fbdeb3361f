# Half an M4 pitch up takes every pin of the table off its track.
set table [lindex [instances_of $table_master] 2]
lassign [$table getLocation] x y
$table setPlacementStatus PLACED
$table setLocation $x [expr {$y + [dbu 0.024]}]
check_macros
