# The bump list computed for M9 straps 1 um east of where the grid put them
set grid_straps [lreplace $grid_straps end end [expr {[lindex $grid_straps end] + 1.0}]]
set ::env(BUMPS_TOML) [file join $::env(BUILD_DIR) bumps.toml]

source flow/idp_top/bumps.tcl
