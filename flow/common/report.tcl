# Stage report

# Write the slack at both corners, the cell counts and the utilization of a
# stage into reports/STAGE.rpt, and its worst paths beside it
proc report_stage {stage} {
  global reports corners
  set block [ord::get_db_block]

  # Count cells, buffers and the area over the core
  set filled 0.0
  set cells 0
  set buffers 0
  set clock_cells 0
  set taps 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name]} {
      continue
    }
    set filled [expr {$filled + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match TAPCELL* $name]} {
      incr taps
    } elseif {![$master isBlock]} {
      incr cells
      if {[regexp {^(BUF|HB)} $name]} {
        incr buffers
      }
      if {[string match *_SL $name]} {
        incr slvt
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

  set lines {}
  lappend lines [format "cells %d" $cells]
  lappend lines [format "buffers %d" $buffers]
  lappend lines [format "taps %d" $taps]
  lappend lines [format "slvt_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
  lappend lines [format "utilization_pct %.2f" [expr {100.0 * $filled / $core_area}]]
  foreach corner $corners {
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    lappend lines [format "setup_wns_ps_%s %.1f" $corner [sta::worst_slack -max {*}$option]]
    lappend lines [format "setup_tns_ps_%s %.1f" $corner [sta::total_negative_slack -max {*}$option]]
    lappend lines [format "hold_wns_ps_%s %.1f" $corner [sta::worst_slack -min {*}$option]]
    lappend lines [format "hold_tns_ps_%s %.1f" $corner [sta::total_negative_slack -min {*}$option]]
  }
  set handle [open $reports/$stage.rpt w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]

  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/${stage}_hold.rpt
}
