# A port on the south edge, a table in the wrong orientation and a chain cut in two
set die [[ord::get_db_block] getDieArea]
set port [[ord::get_db_block] findBTerm {bc_id[0]}]
set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
place_pin -pin_name {bc_id[0]} -layer M5 -location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [$die yMin]]] -pin_size {0.024 0.084}

set table [lindex [instances_of $table_master] 0]
$table setPlacementStatus PLACED
$table setOrient R0

set flop [lindex [instances_of SDFH*] 100]
[$flop findITerm SI] disconnect

source scripts/check_targets.tcl
