set table [lindex [instances_of $table_master] 1]
set send [lindex [instances_of $send_master] 1]
$send setPlacementStatus PLACED
$send setLocation {*}[$table getLocation]
check_macros
