source [file join [file dirname [info script]] design.tcl]

set_thread_count $::env(THREADS)
read_libraries
read_db $::env(STAGE_INPUT)

# The hand-off SDC sets the port drivers unless this flag is set. The models are written
# without them, as the abstract's are, since the chip's timer drives the ports itself.
set ::abstract_view 1
read_constraints $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

set top $::env(DESIGN_TOP)
file mkdir [file dirname $::env(MODEL_FILE)]
write_timing_model -library_name ${top}_$::env(CORNER) -cell_name $top $::env(MODEL_FILE)
puts "MODEL: $::env(MODEL_FILE) from [file tail $::env(SPEF_FILE)] and [file tail $::env(SDC_FILE)]"
