# Lane abstract

source [file join [file dirname [info script]] .. common setup.tcl]

if {[info exists ::env(VIEW_STAGE)]} {
  set stage $::env(VIEW_STAGE)
} else {
  set stage 5_place
}
load_checkpoint $stage

# Take the M6 bands' blockages out before the abstract is written
set block [ord::get_db_block]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $band_layer} {
    lappend bands [list [microns [$box yMin]] [microns [$box yMax]]]
    odb::dbObstruction_destroy $obstruction
  }
}
set bands [lsort -real -index 0 $bands]

set lef $results/$design.lef
write_abstract_lef -bloat_occupied_layers $lef

# Block every layer that the lane uses over the whole lane, but open the M6
# bands, so that the top can route its west-east buses through them
set die [$block getDieArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]
set open_rects {}
set bottom 0.0
foreach band $bands {
  lassign $band band_bottom band_top
  if {$band_bottom > $bottom} {
    lappend open_rects [format "      RECT 0 %.3f %.3f %.3f ;" $bottom $width $band_bottom]
  }
  set bottom $band_top
}
if {$bottom < $height} {
  lappend open_rects [format "      RECT 0 %.3f %.3f %.3f ;" $bottom $width $height]
}

set handle [open $lef]
set lines [split [read $handle] \n]
close $handle
set edited {}
set in_obs 0
set layer ""
foreach line $lines {
  set words [regexp -inline -all {\S+} $line]
  if {[lindex $words 0] eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && [lindex $words 0] eq "END"} {
    set in_obs 0
  }
  if {$in_obs && [lindex $words 0] eq "LAYER"} {
    set layer [lindex $words 1]
    lappend edited $line
    if {$layer eq $band_layer} {
      lappend edited {*}$open_rects
    }
    continue
  }
  if {$in_obs && $layer eq $band_layer && [lindex $words 0] eq "RECT"} {
    continue
  }
  lappend edited $line
}
set handle [open $lef w]
puts -nonewline $handle [join $edited \n]
close $handle
puts "abstract written to $lef with [llength $bands] open $band_layer bands"
