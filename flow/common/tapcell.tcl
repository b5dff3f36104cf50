# Tap cells

source [file join [file dirname [info script]] setup.tcl]

load_checkpoint 2_scan_swap

set db [ord::get_db]
set block [ord::get_db_block]
set tap [$db findMaster $tap_master]
set tap_width [$tap getWidth]

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Collect the taps of each row
set row_taps {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap} {
    lassign [$inst getLocation] x y
    dict lappend row_taps $y $x
  }
}

# Add taps to rows that the inserter left short of its spacing, such as the
# short rows in channels beside macros, so that every site of a row lies
# within the tap distance of a tap in the same row
set reach [dbu $tap_distance]
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set site_width [[$row getSite] getWidth]
  set taps {}
  if {[dict exists $row_taps $y]} {
    foreach x [dict get $row_taps $y] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        lappend taps $x
      }
    }
  }
  set taps [lsort -integer $taps]
  set covered [$box xMin]
  set gaps {}
  foreach x [concat $taps [list [expr {[$box xMax] + $reach}]]] {
    if {$x - $reach > $covered} {
      lappend gaps $covered [expr {min($x - $reach, [$box xMax])}]
    }
    set covered [expr {max($covered, $x + $tap_width + $reach)}]
  }
  foreach {gap_start gap_end} $gaps {
    set x $gap_start
    while {$x < $gap_end} {
      set place [expr {min($x + $reach - $tap_width, [$box xMax] - $tap_width)}]
      set place [expr {[$box xMin] + (($place - [$box xMin]) / $site_width) * $site_width}]
      set inst [odb::dbInst_create $block $tap "TAP_OWN_$added"]
      $inst setOrient [$row getOrient]
      $inst setLocation $place $y
      $inst setPlacementStatus LOCKED
      incr added
      set x [expr {$place + $tap_width + $reach}]
    }
  }
}
puts "added $added taps in rows beyond the inserter's reach"

save_checkpoint 3_tapcell
