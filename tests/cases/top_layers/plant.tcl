# Signals allowed onto M8, and a port put on M8
set_routing_layers -signal M2-M8
place_pin -pin_name apb_psel -layer M8 -location {0.2 100.036} -pin_size {0.4 0.04}

source flow/idp_top/check.tcl
