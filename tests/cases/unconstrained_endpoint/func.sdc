source constraints/idp_part/func.sdc

# The send data loses its output delay and leaves 128 endpoints unconstrained.
unset_output_delay -max -clock clk [get_ports snd_tdata]
unset_output_delay -min -clock clk [get_ports snd_tdata]
