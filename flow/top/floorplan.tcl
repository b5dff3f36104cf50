# Top floorplan

source [file join [file dirname [info script]] .. common setup.tcl]

# Read the synthesized top with the lane abstract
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

# Sum the top's own cells and find the lanes and SRAMs
set cell_area 0.0
set swap_growth 0.0
set lanes {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq $lane_master} {
    lappend lanes $inst
  } elseif {[$master getName] eq $sram_master} {
    lappend srams $inst
  } elseif {[$master isBlock]} {
    error "unexpected macro [$inst getName] of [$master getName]"
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx([123])_(.*)$} [$master getName] -> drive suffix]} {
      set twin [$db findMaster SDFHx${drive}_$suffix]
      set swap_growth [expr {$swap_growth + [microns [$twin getWidth]] * [microns [$twin getHeight]] - $area}]
    }
  }
}
if {[llength $lanes] != 4 || [llength $srams] != 4} {
  error "expected 4 lanes and 4 SRAMs, found [llength $lanes] and [llength $srams]"
}

# Set the height from two lanes and their channel, and the width from the
# aspect ratio
set lane_width [microns [[$db findMaster $lane_master] getWidth]]
set lane_height [microns [[$db findMaster $lane_master] getHeight]]
set sram_width [microns [[$db findMaster $sram_master] getWidth]]
set sram_height [microns [[$db findMaster $sram_master] getHeight]]
set core_height [expr {ceil((2.0 * $lane_height + $lane_channel) / $row_height - 1e-6) * $row_height}]
set die_height [expr {$core_height + 2.0 * $core_margin}]
set core_width [expr {round(($aspect_ratio * $die_height - 2.0 * $core_margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2.0 * $core_margin}]
set west_width [expr {round($west_strip / $site_width) * $site_width}]
set east_width [expr {$core_width - $west_width - 2.0 * $lane_width - $lane_channel}]
set pair_width [expr {2.0 * $sram_width + $sram_pin_channel}]
if {$east_width < $pair_width + 10.0} {
  error [format "east strip of %.2f um leaves no room beside the SRAMs" $east_width]
}

# Check that the top's own logic fits in the strips and channels
set tap [$db findMaster $tap_master]
set tap_area [expr {[microns [$tap getWidth]] * [microns [$tap getHeight]]}]
set free_area [expr {$core_width * $core_height - 4.0 * $lane_width * $lane_height - 4.0 * $sram_width * $sram_height}]
set rows [expr {$core_height / $row_height}]
set tap_total [expr {$rows * (($core_width - 2.0 * $lane_width) / (2.0 * $tap_distance) + 6.0) * $tap_area}]
set density [expr {($cell_area + $swap_growth + $tap_total) / $free_area}]
puts [format "top outline %.3f x %.3f um (%.3f:1), west strip %.2f um, east strip %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $west_width $east_width]
puts [format "top cells %.1f um2 in %.1f um2 beside the macros, density %.1f%%" \
  [expr {$cell_area + $swap_growth + $tap_total}] $free_area [expr {100.0 * $density}]]
if {$density > $strip_density_limit} {
  error "the top's logic does not fit beside the lanes"
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

proc path_indices {inst} {
  set indices {}
  foreach number [regexp -all -inline {\d+} [$inst getName]] {
    lappend indices [format %06d $number]
  }
  return [join $indices .]
}

proc by_path {insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [path_indices $inst] $inst]
  }
  set ordered {}
  foreach entry [lsort -index 0 $keyed] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# Place the lanes in a 2 x 2 array: lanes 0 and 1 in the west column, 2 and
# 3 in the east column, even lanes in the north row. The south row is
# mirrored so that every lane's clock and scan pins face the central channel.
# The placer nudges each lane by a fraction of a track pitch, so that its
# pins, mirrored or not, lie on the top's routing tracks.
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$die_width - $core_margin}]
set core_y1 [expr {$die_height - $core_margin}]
set lane_x0 [expr {$core_x0 + $west_width}]
set index 0
foreach inst [by_path $lanes] {
  set column [expr {$index / 2}]
  set north [expr {$index % 2 == 0}]
  set x [expr {$lane_x0 + $column * ($lane_width + $lane_channel)}]
  set y [expr {$north ? $core_y0 + $lane_height + $lane_channel : $core_y0}]
  set orient [expr {$north ? "R0" : "MX"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "lane %d %-24s %-2s at %.3f %.3f" $index [$inst getName] $orient \
    [microns [$box xMin]] [microns [$box yMin]]]
  incr index
}

# Place the prompt FIFO SRAMs as two facing pairs at the east end of the
# east strip, one pair flush with each of the north and south core edges
set pin_tracks [[$block findTrackGrid [[$db getTech] findLayer $pin_layer_horizontal]] getGridY]
set pin_pitch [expr {[lindex $pin_tracks 1] - [lindex $pin_tracks 0]}]
set pair_x [expr {floor(($core_x1 - $pair_width) / $site_width) * $site_width}]
set orients {north {left MY right R0} south {left R180 right MX}}
set index 0
foreach inst [by_path $srams] {
  set row [expr {$index < 2 ? "north" : "south"}]
  set side [expr {$index % 2 == 0 ? "left" : "right"}]
  set x [expr {$side eq "left" ? $pair_x : $pair_x + $sram_width + $sram_pin_channel}]
  set y [expr {$row eq "north" ? $core_y1 - $sram_height : $core_y0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [dict get $orients $row $side]
  set box [$inst getBBox]
  if {[$box yMax] > [dbu $core_y1]} {
    $inst setPlacementStatus PLACED
    lassign [$inst getOrigin] origin_x origin_y
    $inst setOrigin $origin_x [expr {$origin_y - $pin_pitch}]
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "sram %d %-24s %-4s at %.3f %.3f" $index [$inst getName] [dict get $orients $row $side] \
    [microns [$box xMin]] [microns [$box yMin]]]
  incr index
}

# Keep rows clear of the lanes and SRAMs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Put the clock in the middle of the west edge, at the mouth of the central
# channel, where its trunk runs to the lanes' clock pins
place_pin -pin_name clk -layer $pin_layer_horizontal -location [list 0 [expr {$die_height / 2.0}]] -force_to_die_boundary

# Find the scan ports that serve a lane's chains: scan_in[j] reaches the
# lane's scan_in pin, and scan_out[j] will carry that chain back. They go on
# the south edge right below the lane column's own scan pins, which face
# the central channel, so that each crossing is one lane height.
set lane_scan {}
foreach inst $lanes {
  set sum 0.0
  set ports {}
  foreach iterm [$inst getITerms] {
    if {![regexp {^scan_in\[\d+\]$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set sum [expr {$sum + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    foreach bterm [[$iterm getNet] getBTerms] {
      if {[regexp {^scan_in(\[\d+\])$} [$bterm getName] -> bit]} {
        lappend ports [$bterm getName] scan_out$bit
      }
    }
  }
  if {[llength $ports] > 0} {
    set column [expr {round($sum / ([llength $ports] / 2))}]
    dict lappend lane_scan $column {*}$ports
  }
}

set groups {west {} east {} south {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} {
    continue
  }
  if {[lsearch -exact [concat {*}[dict values $lane_scan]] $name] >= 0} {
    continue
  }
  set side ""
  foreach {candidate patterns} [list west $west_pins east $east_pins south $south_pins] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $candidate
      }
    }
  }
  if {$side eq ""} {
    error "port $name has no edge"
  }
  dict lappend groups $side $name
}
set sram_top [expr {$core_y0 + $sram_height + $macro_halo}]
set sram_bottom [expr {$core_y1 - $sram_height - $macro_halo}]
set_io_pin_constraint -pin_names [dict get $groups west] -region left:*
set_io_pin_constraint -pin_names [dict get $groups east] \
  -region [format "right:%.3f-%.3f" $sram_top $sram_bottom]
set_io_pin_constraint -pin_names [dict get $groups south] \
  -region [format "bottom:%.3f-%.3f" [expr {$core_x0 + 1.0}] [expr {$lane_x0 - 1.0}]]
dict for {column names} $lane_scan {
  set_io_pin_constraint -pin_names $names \
    -region [format "bottom:%.3f-%.3f" [expr {$column - $lane_scan_span / 2.0}] [expr {$column + $lane_scan_span / 2.0}]]
  puts [format "pins: %d lane scan pins on the south edge at %.1f um" [llength $names] $column]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
puts "pins: [llength [dict get $groups west]] west, [llength [dict get $groups east]] east,\
 [llength [dict get $groups south]] south, clk on the west edge"

save_checkpoint 1_floorplan
