set send [lindex [instances_of $send_master] end]
lassign [$send getLocation] x y
$send setPlacementStatus PLACED
$send setLocation [expr {$x + [dbu 2.16]}] $y
check_macros
