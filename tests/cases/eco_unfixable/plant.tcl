# The input bc_valid may drive no more than 0.01 fF, which no wire or buffer can meet.
set_max_capacitance 0.01 [get_ports bc_valid]

source flow/idp_part/eco.tcl
