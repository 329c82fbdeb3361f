set_units -time ps -capacitance fF

# CLOCKS
# In test mode the clock mux hands the APB side clk, so every chain shifts
# on the core tree and pclk clocks nothing.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Scan shift: scan_en and test_mode held high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
# Every port, scan included, gets a fifth of the 10 ns shift period. In test
# mode the core reset comes straight from rst_n, so it is timed like data.
# pclk is deselected by the clock mux and only needs a budget of its own.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports {ids_tdata[*] ids_tvalid snd*_tready inv_tready apb_paddr[*] apb_psel apb_penable
  apb_pwrite apb_pwdata[*] rst_n pclk presetn scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
