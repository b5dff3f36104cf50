# Placement

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/scan_stitch.tcl

load_checkpoint 4_pdn
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

# Estimate clock wires on M5, which the tree will use, rather than the
# platform's average, which is nearly three times as resistive
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# Place for timing and room for wires
global_placement -timing_driven -routability_driven -density $place_density

# Link the scan chains by location
stitch_scan_chains $scan_chains $scan_first_port $scan_band $sync_first_stage

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
save_checkpoint 5_place

# Report timing at the slow corner
set block [ord::get_db_block]
estimate_parasitics -placement
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/place_timing.rpt

# Report utilization as cells, taps and SRAMs over the core
set filled 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set filled [expr {$filled + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr cells
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set die [$block getDieArea]

# Estimate routing overflow from a global route
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt
set overflow 0
if {[file exists $reports/place_congestion.rpt]} {
  set handle [open $reports/place_congestion.rpt]
  foreach line [split [read $handle] \n] {
    if {[string match "*violation*" [string tolower $line]]} {
      incr overflow
    }
  }
  close $handle
}

set handle [open $reports/place.rpt w]
puts $handle [format "outline_um %.3f %.3f" [microns [$die dx]] [microns [$die dy]]]
puts $handle [format "core_um %.3f %.3f" [microns [$core dx]] [microns [$core dy]]]
puts $handle [format "instances %d" $cells]
puts $handle [format "utilization_pct %.2f" [expr {100.0 * $filled / $core_area}]]
puts $handle [format "wns_ps %.1f" $wns]
puts $handle [format "tns_ps %.1f" $tns]
puts $handle [format "congested_gcells %d" $overflow]
close $handle
puts [exec cat $reports/place.rpt]
