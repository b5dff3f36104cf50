# Runoff lane, scan shift

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift holds both test pins high, so every clock gate is open and every
# scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it is derated by 10% at every corner,
# against the design: its clock-to-output delay is 10% shorter on hold paths
# and 10% longer on setup paths, and its setup and hold times at its inputs
# are both 10% longer (the early check factor scales the hold time).
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]

# Drivers and loads at the pins
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers. The top keeps
# 55% of every shift cycle, as in functional mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget 5500

# Every input pin
set lane_in [get_ports {rst_n run_wr run_rd pix_valid pix_sov pix_set pix_data[*] cfg_valid cfg_addr[*] cfg_data[*] mbist_en mbist_sel[*] mbist_ce mbist_we mbist_addr[*] mbist_data mbist_check test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max $budget $lane_in
set_input_delay {*}$outside -min 0 $lane_in

# Every output pin
set lane_out [get_ports {bin_valid bin_data[*] room busy set_free[*] run_wr_req run_rd_req mbist_fail scan_out[*]}]
set_output_delay {*}$outside -max $budget $lane_out
set_output_delay {*}$outside -min 0 $lane_out
