# Lane global route

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/report.tcl

# Read the constraints once the clock wires are estimated, since the port
# budgets count from the mean register arrival
load_checkpoint 6_cts
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Route on the gcell grid and count the overflow
global_route -congestion_report_file $reports/groute_congestion.rpt -allow_congestion -verbose

# Repair setup and hold on the routed wires, then route the changed nets
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion.rpt
check_placement -verbose
save_checkpoint 7_groute

estimate_parasitics -global_routing
report_stage groute

# Count the gcells that the route left over capacity
set overflow 0
if {[file exists $reports/groute_congestion.rpt]} {
  set handle [open $reports/groute_congestion.rpt]
  foreach line [split [read $handle] \n] {
    if {[string match -nocase "*violation*" $line]} {
      incr overflow
    }
  }
  close $handle
}
set handle [open $reports/groute.rpt a]
puts $handle "overflow_gcells $overflow"
close $handle
puts "overflow_gcells $overflow"
