# Two registers swap their data inputs.
lassign [instances_of SDFH*] first second
set first_data [[$first findITerm D] getNet]
set second_data [[$second findITerm D] getNet]
[$first findITerm D] disconnect
[$second findITerm D] disconnect
[$first findITerm D] connect $second_data
[$second findITerm D] connect $first_data
puts "CASE: [$first getName] and [$second getName] swap their data inputs"
write_verilog [file join $::env(BUILD_DIR) planted.v]
