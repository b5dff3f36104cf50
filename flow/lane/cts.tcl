# Lane clock tree

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/report.tcl
source $flow_dir/common/scan_stitch.tcl

load_checkpoint 5_place
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

# Estimate clock wires on M5, where the tree is routed, not at the
# platform's average, which is nearly three times as resistive
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# Build one tree from clk through the side gates to every register and SRAM.
# The SRAM gate is a branch of the register tree, so the SRAM clock pins
# are balanced against the registers that read and write them, not put on
# a macro tree of their own.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers

# Time the ports from the mean register arrival of the built tree. The
# estimate comes again after the constraints, which set the port loads.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# Order the scan chains along the clock tree, now that it stands
order_scan_chains_by_clock $scan_chains $scan_first_port $scan_band $scan_end_reach $sync_first_stage
estimate_parasitics -placement

# Repair slew, load and fanout of the moved gates' nets, then setup at the
# slow corner and hold at the fast one
repair_design_with_test_pins
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin $setup_margin
detailed_placement
check_placement -verbose
save_checkpoint 6_cts

estimate_parasitics -placement
report_stage cts
report_clock_skew > $reports/cts_skew.rpt
