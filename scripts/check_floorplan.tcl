# Floorplan and scan check

set root [file normalize [file join [file dirname [info script]] ..]]
set results [lindex $argv 0]
set def_file [expr {[llength $argv] > 1 ? [lindex $argv 1] : "$results/5_place.def"}]
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}

set failures 0
proc rule {name passed figure} {
  puts [format "%-4s %-44s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
  if {!$passed} {
    incr ::failures
  }
}

proc read_file {path} {
  if {![file exists $path]} {
    puts "FAIL missing file $path"
    exit 1
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Read the cell, SRAM and lane sizes
set sizes {}
set classes {}
set lefs [concat [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] [list $platform_dir/lef/fakeram_256x64.lef]]
if {[info exists ::env(LANE_LEF)]} {
  lappend lefs $::env(LANE_LEF)
}
foreach lef $lefs {
  set macro ""
  foreach line [split [read_file $lef] \n] {
    set words [regexp -inline -all {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO { set macro [lindex $words 1] }
      CLASS { if {$macro ne ""} { dict set classes $macro [lrange $words 1 end-1] } }
      SIZE { if {$macro ne ""} { dict set sizes $macro [list [lindex $words 1] [lindex $words 3]] } }
    }
  }
}

# Read the placed DEF
puts "reading $def_file"
set text [read_file $def_file]
regexp {DESIGN (\S+) ;} $text -> design
regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> units
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_x0 die_y0 die_x1 die_y1
foreach name {die_x0 die_y0 die_x1 die_y1} {
  set $name [expr {double([set $name]) / $units}]
}
set level [expr {$design eq "runoff" ? "top" : "lane"}]
if {$level eq "top" && ![info exists ::env(LANE_LEF)]} {
  puts "FAIL the top's check needs the lane abstract in LANE_LEF"
  exit 1
}
source $root/flow/$level/settings.tcl
puts "design $design, settings of flow/$level"

# Rows give the core
set core_x0 1e9
set core_y0 1e9
set core_x1 -1e9
set core_y1 -1e9
foreach {all site x y orient count step} [regexp -all -inline {\nROW \S+ (\S+) (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+)} $text] {
  set x [expr {double($x) / $units}]
  set y [expr {double($y) / $units}]
  set width [expr {$count * double($step) / $units}]
  set core_x0 [expr {min($core_x0, $x)}]
  set core_y0 [expr {min($core_y0, $y)}]
  set core_x1 [expr {max($core_x1, $x + $width)}]
  set core_y1 [expr {max($core_y1, $y + [lindex [dict get $sizes DFFHQNx1_ASAP7_75t_R] 1])}]
}

# Components: name, master, position and orientation
set section [string range $text [string first "\nCOMPONENTS" $text] [string first "END COMPONENTS" $text]]
set cells {}
set macros {}
set cell_area 0.0
set macro_area 0.0
set unplaced 0
set masters {}
set inst_master {}
foreach {all name master status x y orient} [regexp -all -inline {\n\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|FIRM|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?} $section] {
  dict incr masters $master
  dict set inst_master $name $master
  if {$status eq "UNPLACED"} {
    incr unplaced
    continue
  }
  set x [expr {double($x) / $units}]
  set y [expr {double($y) / $units}]
  if {[dict exists $sizes $master]} {
    lassign [dict get $sizes $master] width height
    set class [dict get $classes $master]
  } else {
    set width 0.0
    set height 0.0
    set class BLOCK
  }
  set orient [string map {FN MY FS MX FW MXR90 FE MYR90 N R0 S R180 W R90 E R270} $orient]
  if {$orient in {R90 R270 MXR90 MYR90}} {
    lassign [list $height $width] width height
  }
  # Leave fillers out of the utilization
  if {$class eq "CORE SPACER"} {
    continue
  }
  if {[lindex $class 0] eq "BLOCK"} {
    lappend macros [list $name $master $x $y $width $height $orient]
    set macro_area [expr {$macro_area + $width * $height}]
  } else {
    lappend cells [list $x $y $width $height]
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

# Pins: name, direction, layer and position
set section [string range $text [string first "\nPINS" $text] [string first "END PINS" $text]]
set pins {}
regsub -all {\n\s*- } $section "\x01" section
foreach block [lrange [split $section "\x01"] 1 end] {
  set name [lindex $block 0]
  if {![regexp {\+ DIRECTION (\S+)} $block -> direction]} {
    continue
  }
  if {[regexp {\+ USE (POWER|GROUND)} $block]} {
    continue
  }
  if {![regexp {\+ LAYER (\S+)} $block -> layer]} {
    set layer ""
  }
  if {[regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $block -> x y]} {
    lappend pins [list $name $direction $layer [expr {double($x) / $units}] [expr {double($y) / $units}]]
  } else {
    lappend pins [list $name $direction $layer "" ""]
  }
}

proc edge_of {x y} {
  global die_x0 die_y0 die_x1 die_y1
  if {$x eq ""} {
    return none
  }
  set tolerance 0.5
  if {abs($x - $die_x0) < $tolerance} { return west }
  if {abs($x - $die_x1) < $tolerance} { return east }
  if {abs($y - $die_y0) < $tolerance} { return south }
  if {abs($y - $die_y1) < $tolerance} { return north }
  return inside
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Nets: the connections of the scan ports and scan pins
set section [string range $text [string first "\nNETS" $text] [string first "END NETS" $text]]
set port_net {}
set net_pins {}
set inst_nets {}
regsub -all {\n\s*- } $section "\x01" section
foreach net [lrange [split $section "\x01"] 1 end] {
  set net_name [lindex $net 0]
  foreach {all inst pin} [regexp -all -inline {\( (\S+) (\S+) \)} $net] {
    if {$inst eq "PIN"} {
      dict set port_net $pin $net_name
    } else {
      dict lappend net_pins $net_name [list $inst $pin]
      dict set inst_nets $inst $pin $net_name
    }
  }
}

# Follow a net through buffers and inverters, forward or backward, to a pin
# of a scan flop
proc reaches_scan_pin {net pin forward depth} {
  global net_pins inst_nets inst_master
  if {$depth > 12 || ![dict exists $net_pins $net]} {
    return 0
  }
  foreach connection [dict get $net_pins $net] {
    lassign $connection inst inst_pin
    set master [dict get $inst_master $inst]
    if {[string match SDFH* $master] && $inst_pin eq $pin} {
      return 1
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
      if {$forward && $inst_pin eq "A" && [dict exists $inst_nets $inst Y]} {
        if {[reaches_scan_pin [dict get $inst_nets $inst Y] $pin 1 [expr {$depth + 1}]]} {
          return 1
        }
      }
      if {!$forward && $inst_pin eq "Y" && [dict exists $inst_nets $inst A]} {
        if {[reaches_scan_pin [dict get $inst_nets $inst A] $pin 0 [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

puts "checking $design: [llength $cells] cells, [llength $macros] macros, [llength $pins] pins"

# Placement
rule "every instance placed" [expr {$unplaced == 0}] "$unplaced unplaced"

# Outline
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set target_aspect [expr {$level eq "lane" ? 1.5 : 2.0}]
set aspect [expr {$die_width / $die_height}]
rule "aspect ratio $target_aspect:1" [expr {abs($aspect - $target_aspect) < 0.01 && abs($aspect_ratio - $target_aspect) < 1e-9}] \
  [format "%.3f x %.3f um, %.3f:1, setting %.2f" $die_width $die_height $aspect $aspect_ratio]

# Utilization, counted as cells, taps and macros over the core
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set used_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$level eq "lane"} {
  rule "utilization 53% (51 to 55 after repair)" [expr {abs($used_pct - 53.0) <= 2.0 && $utilization == 0.53}] \
    [format "%.2f%% over %.1f um2 of core, setting %.2f" $used_pct $core_area $utilization]
} else {
  rule "utilization reported" 1 [format "%.2f%% over %.1f um2 of core" $used_pct $core_area]
}

# Keep-outs: no standard cell within the halo of a macro
set intrusions 0
set keepout [expr {$macro_halo - 0.01}]
foreach macro $macros {
  lassign $macro name master mx my mw mh orient
  set x0 [expr {$mx - $keepout}]
  set y0 [expr {$my - $keepout}]
  set x1 [expr {$mx + $mw + $keepout}]
  set y1 [expr {$my + $mh + $keepout}]
  foreach cell $cells {
    lassign $cell cx cy cw ch
    if {$cx < $x1 && $cx + $cw > $x0 && $cy < $y1 && $cy + $ch > $y0} {
      incr intrusions
    }
  }
}
rule "macro keep-out $macro_halo um" [expr {$intrusions == 0}] "$intrusions cells inside a keep-out"

# Macro overlap and containment
set outside 0
foreach macro $macros {
  lassign $macro name master mx my mw mh orient
  if {$mx < $core_x0 - 1e-6 || $my < $core_y0 - 1e-6 || $mx + $mw > $core_x1 + 1e-6 || $my + $mh > $core_y1 + 1e-6} {
    incr outside
  }
}
rule "macros inside the core" [expr {$outside == 0}] "$outside outside"

# SRAM pin channels: each SRAM's pin edge faces another SRAM's across a
# channel of at least 15 um
set srams [lsearch -all -inline -index 1 $macros $sram_master]
set narrowest 1e9
set unpaired 0
foreach sram $srams {
  lassign $sram name master x y width height orient
  set pins_west [expr {$orient in {R0 MX}}]
  set gap 1e9
  foreach other $srams {
    lassign $other other_name - ox oy owidth oheight oorient
    if {$other_name eq $name || $oy >= $y + $height || $oy + $oheight <= $y} {
      continue
    }
    if {$pins_west && $oorient in {MY R180} && $ox + $owidth <= $x + 1e-6} {
      set gap [expr {min($gap, $x - $ox - $owidth)}]
    }
    if {!$pins_west && $oorient in {R0 MX} && $ox >= $x + $width - 1e-6} {
      set gap [expr {min($gap, $ox - $x - $width)}]
    }
  }
  if {$gap > 1e8} {
    incr unpaired
  } else {
    set narrowest [expr {min($narrowest, $gap)}]
  }
}
rule "SRAM pin channels at least 15 um" [expr {[llength $srams] > 0 && $unpaired == 0 && $narrowest >= 15.0 - 1e-6 && $sram_pin_channel >= 15.0}] \
  [format "%d SRAMs, %d without a facing SRAM, narrowest %.3f um" [llength $srams] $unpaired $narrowest]

# Macro orientation: lane SRAM read ports face the middle channel, and at
# the top the south row of lanes is mirrored
set centre_y [expr {($die_y0 + $die_y1) / 2.0}]
set wrong 0
if {$level eq "lane"} {
  foreach sram $srams {
    lassign $sram name master x y width height orient
    set north [expr {$y + $height / 2.0 > $centre_y}]
    if {($north && $orient ni {R0 MY}) || (!$north && $orient ni {MX R180})} {
      incr wrong
    }
  }
  rule "SRAM orientation (south row mirrored)" [expr {$wrong == 0 && [llength $srams] == 12}] "$wrong of [llength $srams] wrong"
} else {
  set lanes [lsearch -all -inline -index 1 $macros $lane_master]
  set order {}
  foreach lane $lanes {
    lassign $lane name master x y width height orient
    set north [expr {$y + $height / 2.0 > $centre_y}]
    if {($north && $orient ne "R0") || (!$north && $orient ne "MX")} {
      incr wrong
    }
    set key [join [lmap number [regexp -all -inline {\d+} $name] {format %06d $number}] .]
    lappend order [list $key [expr {$x + $width / 2.0 < ($die_x0 + $die_x1) / 2.0 ? "west" : "east"}] [expr {$north ? "north" : "south"}]]
  }
  set expected {{west north} {west south} {east north} {east south}}
  set arranged [lmap entry [lsort -index 0 $order] {lrange $entry 1 2}]
  rule "lane array and orientation (south row MX)" [expr {$wrong == 0 && $arranged eq $expected}] \
    "[llength $lanes] lanes, $wrong wrongly oriented, order $arranged"

  # Plain channels between lanes
  set widest 0.0
  foreach a $lanes {
    lassign $a an - ax ay aw ah
    foreach b $lanes {
      lassign $b bn - bx by bw bh
      if {$an eq $bn} {
        continue
      }
      if {$by < $ay + $ah && $by + $bh > $ay && $bx >= $ax + $aw} {
        set widest [expr {max($widest, $bx - $ax - $aw)}]
      }
      if {$bx < $ax + $aw && $bx + $bw > $ax && $by >= $ay + $ah} {
        set widest [expr {max($widest, $by - $ay - $ah)}]
      }
    }
  }
  set blocked 0
  foreach macro $srams {
    lassign $macro name - mx
    if {$mx < [lindex [lsort -real [lmap lane $lanes {expr {[lindex $lane 2] + [lindex $lane 4]}}]] end]} {
      incr blocked
    }
  }
  rule "plain channels at most 12 um, no macros" [expr {$widest <= 12.0 + 1e-6 && $widest > 0 && $lane_channel <= 12.0 && $blocked == 0}] \
    [format "widest %.3f um, %d SRAMs among the lanes" $widest $blocked]
}

# Pin sides
set misplaced {}
foreach pin $pins {
  lassign $pin name direction layer x y
  set edge [edge_of $x $y]
  if {$level eq "lane"} {
    if {$name eq "clk" || [matches $name $south_pins]} {
      set want south
    } elseif {$direction eq "OUTPUT"} {
      set want east
    } else {
      set want west
    }
  } else {
    if {$name eq "clk" || [matches $name $west_pins]} {
      set want west
    } elseif {[matches $name $east_pins]} {
      set want east
    } else {
      set want south
    }
  }
  if {$edge ne $want} {
    lappend misplaced "$name on $edge"
  }
}
rule "pin sides" [expr {[llength $misplaced] == 0 && [llength $pins] > 0}] \
  "[llength $pins] pins, [llength $misplaced] misplaced [lrange $misplaced 0 4]"
if {$level eq "top"} {
  set clock [lsearch -inline -index 0 $pins clk]
  set offset [expr {abs([lindex $clock 4] - $centre_y)}]
  rule "clk in the middle of the west edge" [expr {$offset <= $lane_channel / 2.0}] [format "%.3f um from the middle" $offset]
}

# Routing layers
set top_layer [lindex [split $signal_layers -] end]
set pin_layers [lsort -unique [lmap pin $pins {lindex $pin 2}]]
set want_top [expr {$level eq "lane" ? "M6" : "M7"}]
set high_pins [lsearch -all -inline -regexp $pin_layers {^M([7-9])$}]
if {$level eq "lane"} {
  set ok [expr {$top_layer eq $want_top && [llength $high_pins] == 0}]
} else {
  set ok [expr {$top_layer eq $want_top && [lsearch $pin_layers M8] < 0 && [lsearch $pin_layers M9] < 0}]
}
rule "signal layers up to $want_top" $ok "setting $signal_layers, pin layers $pin_layers"

# M6 bands of the lane
if {$level eq "lane"} {
  regexp {TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER M6 ;} $text -> first count step
  set band_tracks 0
  set bands {}
  foreach {all y0 y1} [regexp -all -inline -- {- LAYER M6 [^;]*?RECT \( -?\d+ (-?\d+) \) \( -?\d+ (-?\d+) \)} $text] {
    lappend bands [list [expr {double($y0) / $units}] [expr {double($y1) / $units}]]
    for {set index 0} {$index < $count} {incr index} {
      set track [expr {$first + $index * $step}]
      if {$track > $y0 && $track < $y1} {
        incr band_tracks
      }
    }
  }
  set share [expr {$count > 0 ? double($band_tracks) / $count : 0.0}]
  rule "a third of M6 tracks in blocked bands" [expr {$share >= 1.0 / 3.0 - 1e-3 && $band_share >= 1.0 / 3.0 - 1e-9}] \
    [format "%d of %d tracks (%.1f%%) in %d bands" $band_tracks $count [expr {100.0 * $share}] [llength $bands]]

  # The abstract must leave the bands open on M6
  set lef [read_file $results/$design.lef]
  set obs [string range $lef [string first "  OBS" $lef] end]
  set m6 [string range $obs [string first "LAYER M6 ;" $obs] end]
  set m6 [string range $m6 0 [expr {[string first "LAYER" [string range $m6 5 end]] + 4}]]
  set covered 0
  foreach {all y0 y1} [regexp -all -inline {RECT\s+\S+\s+(\S+)\s+\S+\s+(\S+)\s*;} $m6] {
    foreach band $bands {
      lassign $band b0 b1
      if {$y0 < $b1 - 1e-6 && $y1 > $b0 + 1e-6} {
        incr covered
      }
    }
  }
  rule "M6 bands open in the abstract" [expr {$covered == 0 && [llength $bands] > 0}] "$covered obstructions over a band"
}

# Scan flops and chains
set scan 0
set plain 0
dict for {master count} $masters {
  if {[string match SDFH* $master]} {
    incr scan $count
  } elseif {[string match DFFHQ* $master]} {
    incr plain $count
  }
}
rule "scan flops, no plain flop left" [expr {$scan > 0 && $plain == 0}] "$scan scan flops, $plain plain flops"

set broken {}
set first_port [expr {$level eq "lane" ? 0 : 16}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [expr {$first_port + $chain}]
  foreach {name pin} [list "scan_in\[$port\]" SI "scan_out\[$port\]" QN] {
    if {![dict exists $port_net $name]} {
      lappend broken "$name open"
      continue
    }
    if {![reaches_scan_pin [dict get $port_net $name] $pin [expr {$pin eq "SI"}] 0]} {
      lappend broken "$name reaches no $pin"
    }
  }
}
rule "$scan_chains scan chains stitched" [expr {[llength $broken] == 0}] \
  [expr {[llength $broken] == 0 ? "scan_in and scan_out of each chain reach a scan flop" : [join $broken {, }]}]

if {$failures > 0} {
  puts "floorplan check FAILED: $failures rule(s) missed"
  exit 1
}
puts "floorplan check passed"
