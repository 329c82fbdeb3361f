# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift holds every scan flop on its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode is held on through shift.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM views are typical only, so their arcs carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# PORT ELECTRICAL
# Timing models are written without the port driver, which the top would otherwise count twice.
if {![info exists ::abstract_view] || !$::abstract_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains: 2,000 ps each way
set scan_inputs [get_ports {scan_en test_mode scan_in}]
set scan_outputs [get_ports scan_out]
set_input_delay {*}$outside -max 2000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 2000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# functional ports, at a fifth of the shift period
set other_inputs [get_ports {rst_n bc_valid bc_id bc_seq bc_dest bc_batch_valid bc_base bc_count bc_tdest vd_ready snd_tready cfg_cg_force bist_start}]
set other_outputs [get_ports {cr_credit cr_done vd_valid vd_seq vd_result snd_tdata snd_tkeep snd_tdest snd_tlast snd_tvalid bist_done bist_fail}]
set_input_delay {*}$outside -max 2000 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 2000 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
