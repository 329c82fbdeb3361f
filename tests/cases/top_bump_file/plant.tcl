# The bump list of a grid whose M9 straps stood 1.25 um further east
set planted [file join $::env(BUILD_DIR) bumps.toml]
file mkdir $::env(BUILD_DIR)
set source [open signoff/idp_top.bumps.toml]
set target [open $planted w]
foreach line [split [read $source] \n] {
  if {[regexp {^(\s*\["M9", )([-0-9.]+)(, .*)$} $line -> head x tail]} {
    set line "$head[format %.3f [expr {$x + 1.25}]]$tail"
  }
  puts $target $line
}
close $source
close $target
set ::env(BUMPS_TOML) $planted

source flow/idp_top/check.tcl
