# SCAN OUTPUT PATHS
# Worst setup and hold slack into the scan_out ports, in each scene, and the worst of
# every path, for the record of the patch.
read_spef $::env(SPEF_FILE)
set ports [get_ports scan_out*]
foreach scene [sta::scenes] {
  set name [$scene name]
  foreach delay {max min} label {setup hold} {
    set paths [find_timing_paths -path_delay $delay -to $ports -scenes $name -group_path_count 1000 -endpoint_path_count 1]
    set worst ""
    set through 0
    foreach path $paths {
      if {$worst eq "" || [$path slack] < $worst} {
        set worst [$path slack]
      }
    }
    set all [sta::worst_slack_scene $scene $delay]
    if {$worst eq ""} {
      puts [format "SCAN OUT: %s %s, no path to scan_out, design %.1f ps" $name $label [expr {1e12 * $all}]]
    } else {
      puts [format "SCAN OUT: %s %s, %d scan_out paths, worst %.1f ps, design %.1f ps" $name $label \
        [llength $paths] [expr {1e12 * $worst}] [expr {1e12 * $all}]]
    }
  }
}
report_checks -path_delay max -to $ports -scenes shift_slow -fields {slew cap} > [report_file scan_out_setup]
report_checks -path_delay min -to $ports -scenes shift_fast -fields {slew cap} > [report_file scan_out_hold]
