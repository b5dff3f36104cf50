# Placement

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/scan_stitch.tcl
source $flow_dir/common/port_registers.tcl

load_checkpoint 4_pdn
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

# Estimate clock wires on M5, which the tree will use, rather than the
# platform's average, which is nearly three times as resistive
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# Fence the flops that take an asynchronous input beside its pin. The reset
# synchronizer would otherwise follow its thousands of loads to the middle
# of the die, and the path from rst_n into its clears is a recovery check
# within the pin's budget. A flop that is the only load of such a flop, as
# a synchronizer's second stage, joins the fence too.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach port_name $async_inputs {
  set bterm [$block findBTerm $port_name]
  set members {}
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend members $inst
    }
  }
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] != 2} {
        continue
      }
      foreach load [$net getITerms] {
        set other [$load getInst]
        if {$other ne $inst && [[$other getMaster] isSequential] && [lsearch $members $other] < 0} {
          lappend members $other
        }
      }
    }
  }
  if {[llength $members] == 0} {
    continue
  }

  # Size the fence from the pin inward, clipped to the core
  lassign $synchronizer_fence fence_width fence_height
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x0 [expr {max([$core xMin], min($pin_x - [dbu $fence_width] / 2, [$core xMax] - [dbu $fence_width]))}]
  set y0 [expr {max([$core yMin], min($pin_y - [dbu $fence_height] / 2, [$core yMax] - [dbu $fence_height]))}]
  set region [odb::dbRegion_create $block "fence_$port_name"]
  odb::dbBox_create $region $x0 $y0 [expr {$x0 + [dbu $fence_width]}] [expr {$y0 + [dbu $fence_height]}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region "fence_$port_name"]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "fence of %d flops for %s at %.2f %.2f um" [llength $members] $port_name [microns $x0] [microns $y0]]
}

# Bring the lanes' chains out to the top's scan ports
if {$level eq "top"} {
  connect_block_scan_outputs
}

# Place for timing and room for wires
global_placement -timing_driven -routability_driven -density $place_density

# Put the top's port registers beside their pins
if {$level eq "top"} {
  pull_port_registers [concat $async_inputs $static_test_ports]
}

# Link the scan chains by location
stitch_scan_chains $scan_chains $scan_first_port $scan_band $sync_first_stage

# Buffer the ports, repair slew, load and fanout, and legalize
estimate_parasitics -placement
repair_design_with_test_pins 1
if {$level eq "top"} {
  buffer_block_scan_pins $scan_pin_buffers(in) $scan_pin_buffers(out) $scan_pin_buffer_offset
}
detailed_placement

# Repair setup on the legal placement, since legalizing moves the buffers
# that the placer left over the macros, and legalize the new cells
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose
source [file join [file dirname [info script]] place_checks.tcl]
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
