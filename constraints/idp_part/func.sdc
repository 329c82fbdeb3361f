# CLOCK
# The period in ps is the speed grade's: 1,000 or 833.
set core_period $::env(CORE_PERIOD)
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds test mode off.
set_case_analysis 0 [get_ports test_mode]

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
# Every output leaves a flop and every input reaches flops through at most a buffer
# tree and one mux, so the top's wires get the rest of the cycle. Each grade's outside
# delays (core ports, send input, send outputs) come from its routed top (the plan,
# Port budgets).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
lassign [dict get {1000 {600 700 700} 833 {500 533 560}} $core_period] core_outside send_in_outside send_out_outside

# bus, credits, verdicts, configuration, BIST and reset
set core_inputs [get_ports {rst_n bc_valid bc_id bc_seq bc_dest bc_batch_valid bc_base bc_count bc_tdest vd_ready cfg_cg_force bist_start}]
set core_outputs [get_ports {cr_credit cr_done vd_valid vd_seq vd_result bist_done bist_fail}]
set_input_delay {*}$outside -max $core_outside $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $core_outside $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# send stream: the NIC's 40% of the period and the top's wire
set send_inputs [get_ports snd_tready]
set send_outputs [get_ports {snd_tdata snd_tkeep snd_tdest snd_tlast snd_tvalid}]
set_input_delay {*}$outside -max $send_in_outside $send_inputs
set_input_delay {*}$outside -min 0 $send_inputs
set_output_delay {*}$outside -max $send_out_outside $send_outputs
set_output_delay {*}$outside -min 0 $send_outputs

# scan and test, held to the core budget while functional
set test_inputs [get_ports {scan_en test_mode scan_in}]
set test_outputs [get_ports scan_out]
set_input_delay {*}$outside -max $core_outside $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $core_outside $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
