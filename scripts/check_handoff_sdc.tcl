# A chip's timer reads the hand-off views alone: no flow library, no budget script, no flag.
# A file that sources another fails even where that file exists, as sign-off's budget script does here.
set channel [open $::env(HANDOFF_SDC)]
set sourced [regexp -all -inline -line {^\s*source\s+\S+} [read $channel]]
close $channel
if {[llength $sourced]} {
  puts "HANDOFF_SDC: FAIL, $::env(HANDOFF_SDC) does not read on its own: [join $sourced {, }]"
  exit 1
}
if {[catch {
  foreach lib [concat $::env(LIBERTY) $::env(MACRO_LIB)] {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_TOP)
  read_spef $::env(SPEF_FILE)
  read_sdc $::env(HANDOFF_SDC)
} message]} {
  puts "HANDOFF_SDC: FAIL, $::env(HANDOFF_SDC) does not read on its own: $message"
  exit 1
}

# SLACK OF EVERY ENDPOINT
# The worst path to each endpoint, for setup and for hold, in ns.
set channel [open $::env(SLACK_FILE) w]
set ends 0
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [[$end vertex] pin]]
    set startpoint [get_full_name [get_property $end startpoint]]
    puts $channel [format "%s\t%s\t%s\t%.6f" $side $endpoint $startpoint [expr {1e9 * [$end slack]}]]
    incr ends
  }
}
close $channel
if {!$ends} {
  puts "HANDOFF_SDC: FAIL, no timed path with $::env(HANDOFF_SDC)"
  exit 1
}
puts "HANDOFF_SDC: $ends endpoint slacks in $::env(SLACK_FILE)"
