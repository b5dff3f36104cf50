# Runoff top, functional mode

# Core clock. One layout serves two speed grades: 1000 ps (1.0 GHz) and
# 909 ps (1.1 GHz). PERIOD in the environment gives the grade's period in ps;
# without it the constraints are the 1.0 GHz grade's.
set clk_period [expr {[info exists ::env(PERIOD)] ? $::env(PERIOD) : 1000}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan is off in functional mode, so every clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Image and configuration stream, west edge
set image_in [get_ports {img_tdata[*] img_tvalid img_tuser img_tlast}]
set_input_delay {*}$outside -max 450 $image_in
set_input_delay {*}$outside -min 0 $image_in
set_output_delay {*}$outside -max 450 [get_ports img_tready]
set_output_delay {*}$outside -min 0 [get_ports img_tready]

# Prompt and additive stream, west edge
set prompt_in [get_ports {prm_tdata[*] prm_tvalid prm_tlast}]
set_input_delay {*}$outside -max 400 $prompt_in
set_input_delay {*}$outside -min 0 $prompt_in
set_output_delay {*}$outside -max 400 [get_ports prm_tready]
set_output_delay {*}$outside -min 0 [get_ports prm_tready]

# Ratio stream to the backprojector, east edge
set ratio_out [get_ports {rat_tdata[*] rat_tvalid rat_tlast}]
set_output_delay {*}$outside -max 500 $ratio_out
set_output_delay {*}$outside -min 0 $ratio_out
set_input_delay {*}$outside -max 500 [get_ports rat_tready]
set_input_delay {*}$outside -min 0 [get_ports rat_tready]

# Test pins and memory test results
set test_in [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max 500 $test_in
set_input_delay {*}$outside -min 0 $test_in
set test_out [get_ports {scan_out[*] mbist_done mbist_fail}]
set_output_delay {*}$outside -max 500 $test_out
set_output_delay {*}$outside -min 0 $test_out

# Reset and memory test start
# Both pins are asynchronous. rst_n clears the reset synchronizer at once and
# mbist_start enters a two-stage synchronizer, so their delay is bounded by
# one period and the hold and removal checks are dropped. The crossing
# check of sign-off holds both pins to that structure.
set async_in [get_ports {rst_n mbist_start}]
set_max_delay $clk_period -ignore_clock_latency -from $async_in
set_false_path -hold -from $async_in
