set flop [lindex [instances_of SDFH*] 0]
[$flop findITerm VDD] disconnect
check_supply
