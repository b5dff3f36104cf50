# Synthesis with gatesyn

lassign $argv top out_dir sdc black_boxes box_liberty
set files [lrange $argv 5 end]
set_thread_count 4

# Read the slow corner Liberty files in the order given, cells first, since
# the first sets the units, then the SRAM and the lane's timing view
foreach lib [concat $::env(LIBERTY) $box_liberty] {
  read_liberty $lib
}

# Bar every flop but DFFHQNx1, whose scan twin SDFHx1 replaces it in the
# layout, and DFFASRHQNx1, which only the reset synchronizer's clear needs.
# Bar every latch, scan flop and clock gate that the RTL does not instantiate.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFF*_ASAP7_75t_R
  DHL* DLL* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L
}

# Keep every register of the RTL, stored in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Turn every register enable of 8 bits or more into a clock gate, which takes
# the recirculating multiplexer off the data path and stops the held bits
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

# Read the RTL
foreach box $black_boxes {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$files
link_design $top

# Constrain at the slow corner
read_sdc -read_dir /opt/signoff $sdc

# Count the 5% derate of sign-off into the layout estimate, which leaves it
# out by default and else maps adders that only just meet the clock
set_layout_estimate -figures {derate 0.05}

# Map
file mkdir $out_dir
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v

# Report
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_estimate > $out_dir/estimate.rpt
