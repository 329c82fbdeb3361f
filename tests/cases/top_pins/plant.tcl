# An ID stream pin on the north edge and a send pin of the southeast pair on
# the notch's west edge, on M5
set die [[ord::get_db_block] getDieArea]
lassign [notch_corner] notch_x notch_y
place_pin -pin_name {ids_tdata[0]} -layer M5 -location [list 40.008 [expr {[microns [$die yMax]] - 0.12}]] -pin_size {0.024 0.24}
place_pin -pin_name {snd2_tdata[5]} -layer M4 -location [list [expr {$notch_x - 0.12}] [expr {$notch_y + 150.012}]] -pin_size {0.24 0.024}

source flow/idp_top/check.tcl
