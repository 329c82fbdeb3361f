source [file join [file dirname [info script]] design.tcl]

set_thread_count $::env(THREADS)
read_libraries
read_db $::env(STAGE_INPUT)

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
