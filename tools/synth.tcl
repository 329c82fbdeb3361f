set top $::env(DESIGN_TOP)
set out $::env(BUILD_DIR)
file mkdir $out/reports

set_thread_count $::env(THREADS)

# LIBRARIES
# The first library sets the time unit, so the kit's cells (ps) come before the macros (ns).
foreach lib [concat $::env(LIBERTY) $::env(MACRO_LIB)] {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# REGISTERS
# Registers keep their names, places and polarity until the outline is frozen, so that the
# equivalence and reset checks pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# KEPT GATES
# The scan output gates stay as written, also those whose chain input the RTL ties low
# until the chains are stitched after synthesis.
set scan_out_gates [get_cells -hierarchical -quiet *.u_scan_out_gate.u_and]
if {[llength $scan_out_gates]} {
  set_dont_touch $scan_out_gates
}
puts "KEPT: [llength $scan_out_gates] scan output gates"

# The stages guide the equivalence check of every later netlist.
file delete -force $out/synth_stages
synthesize -stages $out/synth_stages

# REPORTS
report_results > $out/reports/synth.results
report_cell_usage -flat > $out/reports/synth.cells
report_design_area > $out/reports/synth.area
report_checks -path_count 10 > $out/reports/synth.paths
report_memories > $out/reports/synth.memories

set flops [open $out/reports/synth.flops w]
foreach line [split [read [open $out/reports/synth.cells]] \n] {
  if {[regexp {^\s*(\d+)\s+([\d.]+)\s+((DFF|SDF|DHL|DLL|ICG)\S+)} $line -> count area cell]} {
    puts $flops [format "%6d %10.3f %s" $count $area $cell]
  }
}
close $flops

write_netlist -flat $out/synth.v
file copy -force $::env(SDC_FILE) $out/synth.sdc
