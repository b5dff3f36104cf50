# Bump feed points of the top

# The bumps stand on one 50 um array centred on the block, over the M9
# strap pairs (one pair a bump column) and every second M8 pair (one a bump
# row). The rails alternate along both axes, as on a checkerboard, so each
# rail has a bump every 100 um along a column or a row and its nearest
# bumps of its own rail stand 71 um away on the diagonals. A bump feeds its
# own rail's M9 strap over the length of its pad, so each bump is given as
# three points along that strap.
#
#   tclsh scripts/bump_sources.tcl build/runoff/final.def
# prints the sources of the [power] table.

set def_file [lindex $argv 0]
set pad_half_length 7.0
set handle [open $def_file]
set text [read $handle]
close $handle
regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> units
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_x0 die_y0 die_x1 die_y1
set special [string range $text [string first "\nSPECIALNETS" $text] end]

# Collect the strap centre lines of each rail on M8 and M9
set straps {}
set net ""
foreach line [split $special \n] {
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    set net $name
  }
  if {$net ni {VDD VSS}} {
    continue
  }
  foreach {all layer x0 y0 x1 y1} [regexp -all -inline {(M[89]) \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)} $line] {
    set centre [expr {$layer eq "M9" ? $x0 : $y0}]
    dict set straps $net $layer $centre 1
  }
}
foreach net {VDD VSS} {
  foreach layer {M8 M9} {
    if {![dict exists $straps $net $layer]} {
      puts stderr "no $layer straps of $net in $def_file"
      exit 1
    }
  }
}

# Pair the straps of both rails: a pair's centre is a bump column or row
proc pair_centres {low high} {
  set centres {}
  foreach a [lsort -integer $low] b [lsort -integer $high] {
    lappend centres [expr {($a + $b) / 2.0}]
  }
  return $centres
}
set columns [pair_centres [dict keys [dict get $straps VSS M9]] [dict keys [dict get $straps VDD M9]]]
set pairs [pair_centres [dict keys [dict get $straps VSS M8]] [dict keys [dict get $straps VDD M8]]]

# Keep every second M8 pair, counted from the one nearest the middle
set middle [expr {($die_y0 + $die_y1) / 2.0}]
set nearest 0
for {set i 0} {$i < [llength $pairs]} {incr i} {
  if {abs([lindex $pairs $i] - $middle) < abs([lindex $pairs $nearest] - $middle)} {
    set nearest $i
  }
}
set rows {}
for {set i [expr {$nearest % 2}]} {$i < [llength $pairs]} {incr i 2} {
  lappend rows [lindex $pairs $i]
}

# Give each bump three points along its rail's strap
set points {VDD {} VSS {}}
set column_index 0
foreach column $columns {
  set row_index 0
  foreach row $rows {
    set net [expr {($column_index + $row_index) % 2 == 0 ? "VDD" : "VSS"}]
    set x ""
    foreach strap [dict keys [dict get $straps $net M9]] {
      if {$x eq "" || abs($strap - $column) < abs($x - $column)} {
        set x $strap
      }
    }
    foreach step [list -$pad_half_length 0 $pad_half_length] {
      set y [expr {$row / $units + $step}]
      dict lappend points $net [format {["M9", %.3f, %.3f]} [expr {double($x) / $units}] $y]
    }
    incr row_index
  }
  incr column_index
}
puts stderr [format "%d bump columns, %d rows, %d VDD and %d VSS bumps" [llength $columns] [llength $rows] \
  [expr {[llength [dict get $points VDD]] / 3}] [expr {[llength [dict get $points VSS]] / 3}]]
foreach net {VDD VSS} {
  puts "sources.$net = \["
  puts "  [join [dict get $points $net] ",\n  "],"
  puts "\]"
}
