# Top detailed route

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/report.tcl
source $flow_dir/common/leakage.tcl

load_checkpoint 7_groute
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Make the guides again from the repaired placement
global_route -congestion_report_file $reports/droute_congestion.rpt

# Route on the tracks
detailed_route -output_drc $reports/droute_drc.rpt -droute_end_iter $droute_iterations -verbose 1

# Repair the slew, setup and hold misses that the extracted wires show, and
# route the changed nets again. The estimates put clock leaves on M5, so the
# routed tree differs by some tens of picoseconds between registers, and
# long nets to many pins, as the test enable of the clock gates, come out
# with several times the estimated slew.
time_checkpoint 8

# Read the constraints again on the extracted tree, since the port budgets
# count from its mean register arrival, which moves by some tens of
# picoseconds from the estimate
read_sdc $::env(SDC)
time_checkpoint 8 "" 0

# Time hold at the fast corner with the coupling capacitors taken off the
# early side, as when every neighbour switches the same way. Sign-off
# grounds them, so only the ends that crosstalk could take below the hold
# margin are padded.
read_spef -corner fast -min -coupling_reduction_factor 0 $results/extracted.spef
global_route -start_incremental
repair_design_with_test_pins
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin $setup_margin

# Swap SLVT cells back to LVT where their paths keep the margin
recover_leakage $leakage_setup_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/droute_drc.rpt -droute_end_iter $droute_iterations -verbose 1

# Count what the router leaves
set violations 0
if {[file exists $reports/droute_drc.rpt]} {
  set handle [open $reports/droute_drc.rpt]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $handle
}
save_checkpoint 8_droute

# Time the extracted wires at both corners
time_checkpoint 8
report_stage droute
set handle [open $reports/droute.rpt a]
puts $handle "router_violations $violations"
close $handle
puts "router_violations $violations"
