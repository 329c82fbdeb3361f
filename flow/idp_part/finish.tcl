# FILL
# Plain fillers only: the decap cells carry M1 shapes that can break spacing to the wires.
filler_placement $fill_cells
global_connect

# CHECKS
check_placement -verbose
check_supply 1
check_macros
drt::check_drc -output_file [report_file drc]
set violations [route_violations [report_file drc]]
puts "ROUTING: $violations violations after fill"
if {$violations} {
  error "ROUTING: $violations violations after fill, listed in [report_file drc]"
}

# REPORTS
report_cell_count
report_spares
report_cell_mix
