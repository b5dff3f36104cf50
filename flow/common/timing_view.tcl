# Timing view of a level, one corner a session

source [file join [file dirname [info script]] .. common setup.tcl]

if {[info exists ::env(VIEW_STAGE)]} {
  set stage $::env(VIEW_STAGE)
} else {
  set stage 5_place
}
load_checkpoint $stage

# Copy the constraints without their driving cells, because the model would
# count the driver of the clock port into every arc
set view_sdc $results/${design}_view.sdc
set handle [open $::env(SDC)]
set lines [split [read $handle] \n]
close $handle
set handle [open $view_sdc w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $handle $line
  }
}
close $handle

# Time the stage as it stands: ideal clocks before the tree, propagated
# from the clock tree stage on. The constraints are read on annotated wires,
# because the port budgets count from the mean register arrival.
if {$stage eq "final"} {
  set stage_number $droute_stage
} else {
  scan $stage %d stage_number
}
set ::clock_tree_built [expr {$stage_number >= $tree_stage}]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set spef $results/${design}_view_$corner.spef
time_checkpoint $stage_number $spef
read_sdc $view_sdc
time_checkpoint $stage_number $spef 0

# Write the view of this session's single corner
set lib $results/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $lib
report_checks -path_delay max -format end > $reports/view_${corner}_setup.rpt
puts [format "timing view %s written from %s at the %s corner, setup slack %.1f ps" \
  $lib $stage $corner [sta::worst_slack -max]]
