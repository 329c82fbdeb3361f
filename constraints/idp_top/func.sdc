set_units -time ps -capacitance fF

# CLOCKS
# The core period in ps is the speed grade's: 1,000 or 833.
set core_period $::env(CORE_PERIOD)
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Functional mode: scan shift off and the APB side on its own clock.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM and register-file views are typical only, so they take a wider margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_64x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Each stream keeps its share of the period, rounded up to a whole ps.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# ID stream, 45% of the period
set ids_outside [expr {($core_period * 45 + 99) / 100}]
set_input_delay {*}$outside -max $ids_outside [get_ports {ids_tdata[*] ids_tvalid}]
set_input_delay {*}$outside -min 0 [get_ports {ids_tdata[*] ids_tvalid}]
set_output_delay {*}$outside -max $ids_outside [get_ports ids_tready]
set_output_delay {*}$outside -min 0 [get_ports ids_tready]

# Send streams, 40% of the period
set send_outside [expr {($core_period * 40 + 99) / 100}]
set_input_delay {*}$outside -max $send_outside [get_ports {snd*_tready}]
set_input_delay {*}$outside -min 0 [get_ports {snd*_tready}]
set_output_delay {*}$outside -max $send_outside [get_ports {snd*_tdata[*] snd*_tkeep[*] snd*_tdest[*] snd*_tlast snd*_tvalid}]
set_output_delay {*}$outside -min 0 [get_ports {snd*_tdata[*] snd*_tkeep[*] snd*_tdest[*] snd*_tlast snd*_tvalid}]

# Inverse stream, 50% of the period
set inverse_outside [expr {($core_period * 50 + 99) / 100}]
set_input_delay {*}$outside -max $inverse_outside [get_ports inv_tready]
set_input_delay {*}$outside -min 0 [get_ports inv_tready]
set_output_delay {*}$outside -max $inverse_outside [get_ports {inv_tdata[*] inv_tkeep[*] inv_tlast inv_tvalid}]
set_output_delay {*}$outside -min 0 [get_ports {inv_tdata[*] inv_tkeep[*] inv_tlast inv_tvalid}]

# APB
set_input_delay {*}$apb_outside -max 4000 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Test and scan at a fifth of the clock period
set test_outside [expr {($core_period * 20 + 99) / 100}]
set_input_delay {*}$outside -max $test_outside [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max $test_outside [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Resets
# The bound on the asynchronous core reset below counts from the port itself.
# presetn also holds apb_pready low through the clear of its synchronizer, so
# that no access completes in an APB reset, and it gets the APB inputs' budget
# for that path and its others.
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$apb_outside -max 4000 [get_ports presetn]
set_input_delay {*}$apb_outside -min 0 [get_ports presetn]

# CROSSINGS
# clk and pclk are asynchronous. Every path between them passes a two-stage
# synchronizer or a handshake that holds its data, so only a bound on the
# wire and logic delay is kept, and hold between the domains has no meaning.
# The core may take the APB request's address and data two core cycles after
# its first capture, so at 833 ps their bound is 1.5 ns, under two periods
# less setup and uncertainty (the plan, Crossings).
set core_crossing [dict get {1000 2000 833 1500} $core_period]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $core_crossing -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ASYNCHRONOUS RESET
# rst_n is asserted asynchronously and released through synchronizers, so its
# paths are bounded like a crossing and have no hold requirement.
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
