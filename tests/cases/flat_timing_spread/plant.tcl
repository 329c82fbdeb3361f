source [file join [file dirname [info script]] .. .. .. scripts scale_spef_net.tcl]

# The clock leaf net of the same send register gets fifty times its capacitance, so its
# registers are clocked late in every instance.
lassign $argv source target
scale_spef_net $source $target {u_drain.out_beat[109]$_DFFE_PP_} CLK 50
