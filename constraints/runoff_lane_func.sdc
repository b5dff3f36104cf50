# Runoff lane, functional mode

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

# Budgets count from the mean clock arrival at the registers. The top's
# registers and wires take 55% of every lane path (550 ps at 1.0 GHz, 500 ps
# at 1.1 GHz), and the lane the rest.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {round(0.55 * $clk_period)}]

# Reset and gate enables from the sequencer
set control_in [get_ports {rst_n run_wr run_rd}]
set_input_delay {*}$outside -max $budget $control_in
set_input_delay {*}$outside -min 0 $control_in

# Pixels and coefficients from the ingress and decoder
set data_in [get_ports {pix_valid pix_sov pix_set pix_data[*] cfg_valid cfg_addr[*] cfg_data[*]}]
set_input_delay {*}$outside -max $budget $data_in
set_input_delay {*}$outside -min 0 $data_in

# Bins to the merge
set bin_out [get_ports {bin_valid bin_data[*]}]
set_output_delay {*}$outside -max $budget $bin_out
set_output_delay {*}$outside -min 0 $bin_out

# Flow control to the sequencer
set status_out [get_ports {room busy set_free[*] run_wr_req run_rd_req}]
set_output_delay {*}$outside -max $budget $status_out
set_output_delay {*}$outside -min 0 $status_out

# Memory test
set bist_in [get_ports {mbist_en mbist_sel[*] mbist_ce mbist_we mbist_addr[*] mbist_data mbist_check}]
set_input_delay {*}$outside -max $budget $bist_in
set_input_delay {*}$outside -min 0 $bist_in
set_output_delay {*}$outside -max $budget [get_ports mbist_fail]
set_output_delay {*}$outside -min 0 [get_ports mbist_fail]

# Test pins
set test_in [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -max $budget $test_in
set_input_delay {*}$outside -min 0 $test_in

# Scan pins. They pass straight to the top's scan ports across a lane, so
# the top's share of their paths is its own port budget of 500 ps and up to
# 160 ps for the wire over the lane and the buffer beside the pin, at both
# grades.
set scan_budget 660
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
