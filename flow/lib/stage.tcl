set lib_dir [file dirname [info script]]
source $lib_dir/design.tcl
source $lib_dir/checks.tcl
source $lib_dir/scan.tcl
source $lib_dir/spares.tcl

set_thread_count $::env(THREADS)
if {[env_list ROUTER_HOOKS] ne ""} {
  source $::env(ROUTER_HOOKS)
}
read_libraries
open_input $::env(STAGE_INPUT)
# Behind the tree the SDC propagates the clock and counts port budgets from its mean arrival.
if {[env_list CLOCK_TREE_BUILT] eq "1"} {
  set ::clock_tree_built 1
}
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

source [file join $::env(FLOW_DIR) setup.tcl]
# A speed grade changes some settings of the block's own.
if {[env_list GRADE] ne ""} {
  source [file join $::env(FLOW_DIR) setup_$::env(GRADE).tcl]
}
source $::env(STAGE_SCRIPT)

# Checks and planted faults run here too, and keep no database.
if {[env_list SAVE_STAGE] ne "0"} {
  save_stage
}
