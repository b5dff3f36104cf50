# Lane floorplan

source [file join [file dirname [info script]] .. common setup.tcl]

# Read the synthesized lane
read_physical
read_libraries
read_verilog $::env(NETLIST)
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
foreach lib [$db getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL" && $found ne ""} {
    set row_site $found
  }
}
set row_height [microns [$row_site getHeight]]
set site_width [microns [$row_site getWidth]]

# Sum the cell and SRAM area
set cell_area 0.0
set sram_area 0.0
set swap_growth 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq $sram_master} {
    set sram_area [expr {$sram_area + $area}]
    lappend srams $inst
  } elseif {[$master isBlock]} {
    error "unexpected macro [$inst getName] of [$master getName]"
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx([123])_(.*)$} [$master getName] -> drive suffix]} {
      set twin [$db findMaster SDFHx${drive}_$suffix]
      set twin_area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
      set swap_growth [expr {$swap_growth + $twin_area - $area}]
    }
  }
}
if {[llength $srams] != 12} {
  error "expected 12 instances of $sram_master, found [llength $srams]"
}
puts [format "cells %.1f um2, scan growth %.1f um2, SRAMs %.1f um2" $cell_area $swap_growth $sram_area]

# Size the core for the target utilization, taps included
set tap [$db findMaster $tap_master]
set tap_area [expr {[microns [$tap getWidth]] * [microns [$tap getHeight]]}]
set margin2 [expr {2.0 * $core_margin}]
set tap_total 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set filled [expr {$cell_area + $swap_growth + $sram_area + $tap_total}]
  set core_target [expr {$filled / $utilization}]
  set b [expr {$margin2 * ($aspect_ratio + 1.0)}]
  set c [expr {$margin2 * $margin2 - $core_target}]
  set die_height [expr {($b + sqrt($b * $b - 4.0 * $aspect_ratio * $c)) / (2.0 * $aspect_ratio)}]
  set core_height [expr {$die_height - $margin2}]
  set core_width [expr {$aspect_ratio * $die_height - $margin2}]
  set rows [expr {$core_height / $row_height}]
  set tap_total [expr {$rows * ($core_width / (2.0 * $tap_distance) + 2.0) * $tap_area}]
}

# Snap the core to pairs of rows and to whole sites
set pair [expr {2.0 * $row_height}]
set core_height [expr {round($core_height / $pair) * $pair}]
set die_height [expr {$core_height + $margin2}]
set core_width [expr {round(($aspect_ratio * $die_height - $margin2) / $site_width) * $site_width}]
set die_width [expr {$core_width + $margin2}]

# Keep the released outline once it is fixed, since both speed grades and
# the top's floorplan stand on it
if {[info exists lane_core]} {
  lassign $lane_core core_width core_height
  set die_height [expr {$core_height + $margin2}]
  set die_width [expr {$core_width + $margin2}]
}
puts [format "lane outline %.3f x %.3f um (%.3f:1), core %.3f x %.3f um, estimated utilization %.1f%%" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height \
  [expr {100.0 * $filled / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Order the SRAMs by the indices in their instance paths
proc path_indices {inst} {
  set indices {}
  foreach number [regexp -all -inline {\d+} [$inst getName]] {
    lappend indices [format %06d $number]
  }
  return [join $indices .]
}
set ordered {}
foreach inst $srams {
  lappend ordered [list [path_indices $inst] $inst]
}
set ordered [lsort -index 0 $ordered]

# Place the SRAMs in two rows of three facing pairs. SRAM k of bank b goes to
# column k. Banks 0 and 1 form the north row (R0, read data at the bottom
# edge) and banks 2 and 3 the south row (MX, read data at the top edge), so
# every read port faces the middle channel. Within a pair the left SRAM is
# mirrored so that both pin edges face the shared channel.
set sram_width [microns [[$db findMaster $sram_master] getWidth]]
set sram_height [microns [[$db findMaster $sram_master] getHeight]]
set pair_width [expr {2.0 * $sram_width + $sram_pin_channel}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$die_width - $core_margin}]
set core_y1 [expr {$die_height - $core_margin}]
set strip [expr {floor(($core_width - 3.0 * $pair_width) / 2.0 / $site_width) * $site_width}]
if {$strip < 10.0} {
  error [format "core %.2f um is too narrow for three SRAM pairs" $core_width]
}
set north_y [expr {$core_y1 - $sram_height}]
set south_y $core_y0
set pin_grid [$block findTrackGrid [[$db getTech] findLayer $pin_layer_horizontal]]
set pin_tracks [$pin_grid getGridY]
set pin_pitch [expr {[lindex $pin_tracks 1] - [lindex $pin_tracks 0]}]
set orients {north {left MY right R0} south {left R180 right MX}}

# The M5 straps cross the SRAMs' M4 supply pins, which begin 48 nm from the
# signal pins at the pin edge. A strap over the start of those pins puts a
# via pad there, 25 nm beside the wire that lands on the signal pin, which
# breaks the M4 line-end spacing (M4.S.2, 40 nm). Move such an SRAM away from
# it to the east by whole sites until no strap lies within strap_clearance
# of its pin edge; the pairs further east move with it, so the pin channels
# keep at least their width and no SRAMs overlap.
set strap_width [dict get $m5_strap width]
set strap_start [expr {$core_margin + [dict get $m5_strap offset] - $strap_width / 2.0}]
set strap_end [expr {$strap_start + 2.0 * $strap_width + [dict get $m5_strap spacing]}]
set strap_pitch [dict get $m5_strap pitch]
proc strap_near {edge} {
  global strap_start strap_end strap_pitch strap_clearance
  set low [expr {$edge - $strap_clearance}]
  set high [expr {$edge + $strap_clearance}]
  set k [expr {floor(($low - $strap_end) / $strap_pitch)}]
  for {} {$strap_start + $k * $strap_pitch < $high} {set k [expr {$k + 1}]} {
    if {$strap_end + $k * $strap_pitch > $low} {
      return 1
    }
  }
  return 0
}
set cursor [expr {$core_x0 + $strip}]
for {set column 0} {$column < 3} {incr column} {
  set left $cursor
  while {[strap_near [expr {$left + $sram_width}]]} {
    set left [expr {$left + $site_width}]
  }
  set right [expr {$left + $sram_width + $sram_pin_channel}]
  while {[strap_near $right]} {
    set right [expr {$right + $site_width}]
  }
  dict set sram_x $column left $left
  dict set sram_x $column right $right
  set cursor [expr {$right + $sram_width}]
  puts [format "SRAM pair %d at %.3f and %.3f um, pin channel %.3f um" $column $left $right \
    [expr {$right - $left - $sram_width}]]
}
if {$cursor > $core_x1 - 10.0} {
  error [format "the SRAM pairs end at %.3f um, too near the core's east edge" $cursor]
}
set n 0
foreach entry $ordered {
  set inst [lindex $entry 1]
  set bank [expr {$n / 3}]
  set column [expr {$n % 3}]
  set row [expr {$bank < 2 ? "north" : "south"}]
  set side [expr {$bank % 2 == 0 ? "left" : "right"}]
  set x [dict get $sram_x $column $side]
  set y [expr {$row eq "north" ? $north_y : $south_y}]
  set orient [dict get $orients $row $side]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient

  # Step back inside the core where snapping the pins to their tracks moved
  # the SRAM past its edge
  set box [$inst getBBox]
  if {[$box yMax] > [dbu $core_y1]} {
    $inst setPlacementStatus PLACED
    lassign [$inst getOrigin] origin_x origin_y
    $inst setOrigin $origin_x [expr {$origin_y - $pin_pitch}]
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "bank %d sram %d %-40s %-4s at %.3f %.3f" $bank $column [$inst getName] $orient \
    [microns [$box xMin]] [microns [$box yMin]]]
  incr n
}

# Keep rows clear of the SRAMs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Put the clock in the middle of the centre pin channel, facing the top's
# clock trunk, and the test pins beside it
set channel_x0 [expr {[dict get $sram_x 1 left] + $sram_width}]
set channel_x1 [dict get $sram_x 1 right]
set channel_mid [expr {($channel_x0 + $channel_x1) / 2.0}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $channel_mid 0] -force_to_die_boundary

set west {}
set east {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} {
    continue
  }
  set on_south 0
  foreach pattern $south_pins {
    if {[string match $pattern $name]} {
      set on_south 1
    }
  }
  if {$on_south} {
    lappend south $name
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    lappend east $name
  } else {
    lappend west $name
  }
}
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $south \
  -region [format "bottom:%.3f-%.3f" [expr {$channel_x0 + 1.0}] [expr {$channel_x1 - 1.0}]]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
puts "pins: [llength $west] west, [llength $east] east, [expr {[llength $south] + 1}] south"

# Keep a third of the M6 tracks free for the top's west-east buses, in one
# band over each SRAM row, where the lane itself needs M6 least
set layer [[$db getTech] findLayer $band_layer]
set tracks [[$block findTrackGrid $layer] getGridY]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set band_tracks [expr {int(ceil([llength $tracks] * $band_share / 2.0))}]
foreach centre [list [expr {$north_y + $sram_height / 2.0}] [expr {$south_y + $sram_height / 2.0}]] {
  set first [expr {round(([dbu $centre] - [lindex $tracks 0]) / double($pitch)) - $band_tracks / 2}]
  set last [expr {$first + $band_tracks - 1}]
  set y0 [expr {[lindex $tracks $first] - $pitch / 2}]
  set y1 [expr {[lindex $tracks $last] + $pitch / 2}]
  odb::dbObstruction_create $block $layer 0 $y0 [dbu $die_width] $y1
  puts [format "M6 band %.3f to %.3f um, %d of %d tracks" [microns $y0] [microns $y1] $band_tracks [llength $tracks]]
}

save_checkpoint 1_floorplan
