# u_part2 lowered by one row, off the grid of the other three
set part [[ord::get_db_block] findInst u_part2]
lassign [$part getLocation] x y
$part setPlacementStatus PLACED
$part setLocation $x [expr {$y - [dbu 0.27]}]

source flow/idp_top/check.tcl
