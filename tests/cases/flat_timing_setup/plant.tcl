source [file join [file dirname [info script]] .. .. .. scripts scale_spef_net.tcl]

# The data input of a send register on the partition's slowest path gets ten thousand times
# its capacitance, which misses setup in every instance.
lassign $argv source target
scale_spef_net $source $target {u_drain.out_beat[109]$_DFFE_PP_} D 10000
