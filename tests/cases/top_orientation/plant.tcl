# u_part2 turned by 90 degrees and u_part1 mirrored
set part [[ord::get_db_block] findInst u_part2]
$part setPlacementStatus PLACED
$part setOrient R90
set part [[ord::get_db_block] findInst u_part1]
$part setPlacementStatus PLACED
$part setOrient MX

source flow/idp_top/check.tcl
