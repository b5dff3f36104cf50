# Bump feed points of the top

# The bumps stand on one array of the bump pitch (50 um), centred on the
# block, with the rails alternating along both axes, as on a checkerboard:
# each rail has a bump every 100 um along a row or a column, and its nearest
# bumps of the same rail stand 71 um away on the diagonals. A bump's pad
# (16 um square) lands on the M9 straps of its own rail that lie under it,
# so each of those straps is given three points along the pad.
#
#   tclsh scripts/bump_sources.tcl build/runoff/final.def
# prints the sources of the [power] table.

set def_file [lindex $argv 0]
set bump_pitch 50.0
set pad_size 16.0
set pad_half [expr {$pad_size / 2.0}]
set handle [open $def_file]
set text [read $handle]
close $handle
regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> units
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_x0 die_y0 die_x1 die_y1
set special [string range $text [string first "\nSPECIALNETS" $text] end]

# Collect the M9 straps of each rail: centre line and width
set straps {VDD {} VSS {}}
set net ""
foreach line [split $special \n] {
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    set net $name
  }
  if {$net ni {VDD VSS}} {
    continue
  }
  foreach {all width x0 y0 x1 y1} [regexp -all -inline {M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)} $line] {
    if {$x0 ne $x1} {
      puts stderr "an M9 strap of $net runs across: $line"
      exit 1
    }
    dict lappend straps $net [list [expr {double($x0) / $units}] [expr {double($width) / $units}]]
  }
}
foreach net {VDD VSS} {
  set unique [lsort -unique -real -index 0 [dict get $straps $net]]
  if {[llength $unique] == 0} {
    puts stderr "no M9 straps of $net in $def_file"
    exit 1
  }
  dict set straps $net $unique
}

# Centre the array on the block, with every pad inside the die
proc array_positions {low high pitch half} {
  set centre [expr {($low + $high) / 2.0}]
  set count [expr {int(floor(($high - $low - 2.0 * $half) / 2.0 / $pitch))}]
  set positions {}
  for {set k -$count} {$k <= $count} {incr k} {
    lappend positions [expr {$centre + $k * $pitch}]
  }
  return $positions
}
set columns [array_positions [expr {double($die_x0) / $units}] [expr {double($die_x1) / $units}] $bump_pitch $pad_half]
set rows [array_positions [expr {double($die_y0) / $units}] [expr {double($die_y1) / $units}] $bump_pitch $pad_half]

# Give each bump three points along each strap of its rail under its pad
set points {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
set column_index 0
foreach column $columns {
  set row_index 0
  foreach row $rows {
    set net [expr {($column_index + $row_index) % 2 == 0 ? "VDD" : "VSS"}]
    set under 0
    foreach strap [dict get $straps $net] {
      lassign $strap x width
      if {abs($x - $column) + $width / 2.0 > $pad_half} {
        continue
      }
      incr under
      foreach step [list [expr {-$pad_half + 1.0}] 0.0 [expr {$pad_half - 1.0}]] {
        dict lappend points $net [format {["M9", %.3f, %.3f]} $x [expr {$row + $step}]]
      }
    }
    if {$under == 0} {
      puts stderr [format "no %s strap under the bump at %.3f %.3f" $net $column $row]
      exit 1
    }
    dict incr bumps $net
    incr row_index
  }
  incr column_index
}
puts stderr [format "%d bump columns, %d rows, %d VDD and %d VSS bumps, %d and %d feed points" \
  [llength $columns] [llength $rows] [dict get $bumps VDD] [dict get $bumps VSS] \
  [llength [dict get $points VDD]] [llength [dict get $points VSS]]]
foreach net {VDD VSS} {
  puts "sources.$net = \["
  puts "  [join [dict get $points $net] ",\n  "],"
  puts "\]"
}
