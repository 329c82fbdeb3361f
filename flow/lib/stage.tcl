set lib_dir [file dirname [info script]]
source $lib_dir/design.tcl
source $lib_dir/checks.tcl
source $lib_dir/scan.tcl

set_thread_count $::env(THREADS)
read_libraries
open_input $::env(STAGE_INPUT)
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

source [file join flow $::env(BLOCK) setup.tcl]
source $::env(STAGE_SCRIPT)

# Checks and planted faults run here too, and keep no database.
if {[env_list SAVE_STAGE] ne "0"} {
  save_stage
}
