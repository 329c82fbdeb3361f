source constraints/idp_part/func.sdc

# A multicycle path to a register that the partition does not have
set_multicycle_path 2 -setup -to [get_pins u_missing/D]
