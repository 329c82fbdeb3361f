# u_part0 raised by two rows and u_part3 by ten, widening two channels past 12 um
foreach {name rows} {u_part0 8 u_part3 2} {
  set part [[ord::get_db_block] findInst $name]
  lassign [$part getLocation] x y
  $part setPlacementStatus PLACED
  $part setLocation $x [expr {$y + [dbu [expr {$rows * 0.27}]]}]
}

source flow/idp_top/check.tcl
