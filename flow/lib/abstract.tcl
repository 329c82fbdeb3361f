source [file join [file dirname [info script]] design.tcl]

set_thread_count $::env(THREADS)
read_libraries
read_db $::env(STAGE_INPUT)

# The models leave out the port drivers, which the top times itself.
set ::abstract_view 1
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

set top $::env(DESIGN_TOP)
set corner $::env(CORNER)
file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name ${top}_$corner -cell_name $top [file join $::env(ABSTRACT_DIR) ${top}_$corner.lib]
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers [file join $::env(ABSTRACT_DIR) $top.lef]
}
