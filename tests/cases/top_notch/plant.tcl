# A flop moved into the notch
lassign [notch_corner] notch_x notch_y
set flop [lindex [instances_of SDFH*] 0]
$flop setLocation [dbu [expr {$notch_x + 20.0}]] [dbu [expr {$notch_y + 20.0}]]

source flow/idp_top/check.tcl
