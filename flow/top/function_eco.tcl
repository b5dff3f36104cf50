# Top functional ECO

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/report.tcl

# Start from the routed and filled top of the release
read_db $::env(START_ODB)
read_libraries
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]

# Write the start's netlist and find the changed cones against the new one.
# The patch names the start's nets and the new netlist's masters.
file mkdir $reports
set start_netlist $results/function_eco_start.v
write_verilog $start_netlist
exec python3 $flow_dir/../scripts/eco_patch.py --start $start_netlist --new $::env(NEW_NETLIST) \
  --liberty {*}$::env(LIBERTY) --inserted {scan_out*} --patch $results/function_eco_patch.tcl \
  >@ stdout 2>@ stderr

# Snapshot each instance's master and place, and each net's pins
proc snapshot_instances {block} {
  set state {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    dict set state [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set before [snapshot_instances $block]
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Apply the edits: new cells first, then their pins, then the endpoints.
# An endpoint keeps the buffers and delay cells that only it uses, so its
# hold fix stays, and takes the new cone at the first of them.
proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [escaped [plain $name]]]
  }
  return $net
}

proc anchor_location {anchor} {
  set block [ord::get_db_block]
  lassign $anchor kind name
  if {$kind eq "port"} {
    set box [[$block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [[$block findInst $name] getLocation]
}

proc net_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return ""
}

# Take the start net nearest the anchor among those that carry the signal
proc pick_net {names anchor} {
  set block [ord::get_db_block]
  if {[llength $names] == 1} {
    return [eco_net [lindex $names 0]]
  }
  lassign [anchor_location $anchor] ax ay
  set best ""
  set best_distance 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "function eco: no net $name in the start"
    }
    if {[$net isDoNotTouch]} {
      continue
    }
    set location [net_location $net]
    if {$location eq ""} {
      continue
    }
    lassign $location x y
    set distance [expr {abs($x - $ax) + abs($y - $ay)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "function eco: none of $names can take a load"
  }
  return $best
}

# New instances take the escaped form of a bracketed name, as the netlist
# reader gives the start's, so that the DEF and the parasitics name them alike
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc eco_renamed {start_name new_name} {
  puts "function eco: register $start_name keeps its name, renamed $new_name in the new netlist"
}

proc place_near {inst location} {
  lassign $location x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Replace a register by one of another kind under its own name, and keep it
# on its scan chain through a multiplexer built from an AO22 and an
# inverter, since the kit has no scan flop with an asynchronous clear
proc eco_replace_register {name master} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set old [$block findInst $name]
  set location [$old getLocation]
  set nets {}
  foreach pin {CLK D QN SI SE} {
    dict set nets $pin [[$old findITerm $pin] getNet]
  }
  odb::dbInst_destroy $old
  set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
  place_near $inst $location
  [$inst findITerm CLK] connect [dict get $nets CLK]
  [$inst findITerm QN] connect [dict get $nets QN]
  set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] [escaped ${name}_scan_inverter]]
  set select [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_R] [escaped ${name}_scan_select]]
  place_near $inverter $location
  place_near $select $location
  [$inverter findITerm A] connect [dict get $nets SE]
  [$inverter findITerm Y] connect [eco_net ${name}_scan_enable_n]
  [$select findITerm A1] connect [dict get $nets SE]
  [$select findITerm A2] connect [dict get $nets SI]
  [$select findITerm B1] connect [eco_net ${name}_scan_enable_n]
  [$select findITerm B2] connect [dict get $nets D]
  [$select findITerm Y] connect [eco_net ${name}_scan_d]
  [$inst findITerm D] connect [eco_net ${name}_scan_d]
  dict set ::eco_anchor $name [list cell $name]
  dict set ::eco_data_pin $name [list [$select getName] B2]
  lappend ::eco_added [$inverter getName] [$select getName]
  lappend ::eco_replaced [$inst getName]
  puts "function eco: replace $name by $master, with a scan multiplexer"
}

# Add a register beside the registers that the patch names for it, at the one
# that stands nearest their middle, so that it lands among cells and not on a
# lane. Without a name, the registers of its own module count.
proc module_registers {scope} {
  set found {}
  while {$scope ne ""} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string first "$scope." [$inst getName]] == 0 && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
          && [lsearch -exact $::eco_added [$inst getName]] < 0} {
        lappend found $inst
      }
    }
    if {[llength $found] > 0} {
      return $found
    }
    if {![regexp {^(.*)\.[^.]*$} $scope -> scope]} {
      set scope ""
    }
  }
  return $found
}

proc eco_add_register {name master near} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [escaped $name]]
  set others {}
  foreach other $near {
    lappend others [$block findInst $other]
  }
  if {[llength $others] == 0} {
    set scope ""
    regexp {^(.*)\.[^.]*$} [regsub {\$.*$} $name ""] -> scope
    set others [module_registers $scope]
  }
  if {[llength $others] == 0} {
    error "function eco: no register to place $name beside"
  }
  set x 0
  set y 0
  foreach other $others {
    lassign [$other getLocation] ox oy
    incr x $ox
    incr y $oy
  }
  set mx [expr {$x / [llength $others]}]
  set my [expr {$y / [llength $others]}]
  set best ""
  foreach other $others {
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $mx) + abs($oy - $my)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $ox $oy]
      set best_distance $distance
    }
  }
  place_near $inst $best
  dict set ::eco_anchor $name [list cell $name]
  lappend ::eco_added [$inst getName]
  if {[string match SDF* $master]} {
    lappend ::eco_scan $name
  }
  if {[string match ICG* $master]} {
    lappend ::eco_gates $name
  }
  puts "function eco: add register $name $master"
}

proc eco_add_cell {name master source anchor} {
  set block [ord::get_db_block]
  set cell_master [[ord::get_db] findMaster $master]
  if {$cell_master eq "NULL"} {
    error "function eco: no master $master"
  }
  set inst [odb::dbInst_create $block $cell_master $name]
  place_near $inst [anchor_location $anchor]
  dict set ::eco_anchor $name $anchor
  lappend ::eco_added $name
  puts "function eco: add $name $master for $source"
}

# The clock tree's leaf nets: nets of the buffer tree under the clock port
# that drive a register or a clock gate
proc clock_leaves {} {
  if {[info exists ::clock_leaf_nets]} {
    return $::clock_leaf_nets
  }
  set block [ord::get_db_block]
  set pending [list [[$block findBTerm $::clock_port] getNet]]
  set ::clock_leaf_nets {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend ::clock_leaf_nets [$net getName]
    }
  }
  return $::clock_leaf_nets
}

proc gate_clocks {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [lsearch -exact $::eco_added [$inst getName]] < 0} {
      set net [[$inst findITerm CLK] getNet]
      if {$net ne "NULL"} {
        dict set nets [$net getName] 1
      }
    }
  }
  return [dict keys $nets]
}

proc eco_connect {name pin net_names} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  set anchor [dict get $::eco_anchor $name]
  set first [lindex $net_names 0]
  if {$first eq "clock_tree" && [string match ICG* [[$inst getMaster] getName]]} {
    # a new clock gate takes the clock of the nearest existing gate, whose
    # branch the tree balanced for the gated registers under it
    set net [pick_net [gate_clocks] $anchor]
  } elseif {$first eq "clock_tree"} {
    set net [pick_net [clock_leaves] $anchor]
  } elseif {[regexp {^tie:([01])$} $first -> value]} {
    set tie_master [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] [escaped [plain ${name}_${pin}_tie]]]
    place_near $tie [anchor_location $anchor]
    set net [eco_net ${name}_${pin}_tied]
    [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
    lappend ::eco_added [$tie getName]
  } else {
    set net [pick_net $net_names $anchor]
  }
  $iterm connect $net
}

# Put the new scan flops on the chain of the nearest scan flop, ahead of it
proc eco_stitch {} {
  set block [ord::get_db_block]
  if {[llength $::eco_scan] == 0} {
    return
  }
  lassign [[$block findInst [lindex $::eco_scan 0]] getLocation] ax ay
  set best ""
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [lsearch -exact $::eco_scan [plain [$inst getName]]] >= 0} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $ax) + abs($y - $ay)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set enable [[$best findITerm SE] getNet]
  set previous [[$best findITerm SI] getNet]
  foreach name [lsort -dictionary $::eco_scan] {
    set inst [$block findInst $name]
    [$inst findITerm SE] connect $enable
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set head [$best findITerm SI]
  $head disconnect
  $head connect $previous
  puts "function eco: [llength $::eco_scan] scan flops put on the chain ahead of [$best getName]"
}

proc single_buffer_driver {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
    return ""
  }
  set inst [$driver getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

proc eco_reconnect {name pin targets} {
  set block [ord::get_db_block]
  if {$name eq "port"} {
    set net [[$block findBTerm $pin] getNet]
    set iterm ""
  } elseif {$pin eq "D" && [dict exists $::eco_data_pin $name]} {
    lassign [dict get $::eco_data_pin $name] select select_pin
    set iterm [[$block findInst $select] findITerm $select_pin]
    set net [$iterm getNet]
  } else {
    set iterm [[$block findInst $name] findITerm $pin]
    set net [$iterm getNet]
  }

  # Walk back over the buffers that serve this endpoint alone
  set buffer ""
  while {$net ne "NULL"} {
    set inst [single_buffer_driver $net]
    if {$inst eq "" && $name eq "port" && $buffer eq ""} {
      # the port buffer's own net also holds the port
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal] && [regexp {^(BUF|HB)} [[[$candidate getInst] getMaster] getName]]} {
          set inst [$candidate getInst]
        }
      }
    }
    if {$inst eq ""} {
      break
    }
    set buffer $inst
    set net [[$inst findITerm A] getNet]
  }
  if {$buffer ne ""} {
    set iterm [$buffer findITerm A]
  }
  if {$iterm eq ""} {
    error "function eco: no pin to take $name $pin"
  }
  set old_net [$iterm getNet]
  set anchor [expr {$name eq "port" ? [list port $pin] : [list cell $name]}]
  dict set ::eco_anchor $name $anchor
  if {[regexp {^tie:} [lindex $targets 0]]} {
    set holder [expr {$name eq "port" ? "port_$pin" : $name}]
    dict set ::eco_anchor $holder $anchor
    if {$old_net ne "NULL"} {
      $iterm disconnect
      lappend ::eco_dropped $old_net
    }
    eco_connect [[$iterm getInst] getName] [[$iterm getMTerm] getName] $targets
    puts "function eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] tied"
    return
  }
  set new_net [pick_net $targets $anchor]
  if {$old_net ne "NULL"} {
    $old_net setDoNotTouch 0
    $iterm disconnect
    lappend ::eco_dropped $old_net
  }
  $iterm connect $new_net
  puts "function eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to [$new_net getName]"
}

set eco_added {}
set eco_dropped {}
set eco_anchor {}
set eco_data_pin {}
set eco_replaced {}
set eco_scan {}
set eco_gates {}
set clock_port clk
remove_fillers
source $results/function_eco_patch.tcl

# Sweep the logic that drives nothing now, back from the dropped nets.
# Registers, clock gates, macros and ties are kept.
set swept {}
set pending $eco_dropped
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq ""} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG|TIE|fakeram|runoff_lane)} $master]} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend swept [$driver getName]
  puts "function eco: remove [$driver getName] $master"
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
  lappend pending {*}$inputs
}

# Buffer the output of each new clock gate as the tree builder buffered the
# existing gates: a gate that drives more registers than any existing gate
# driving them directly gets one buffer of the master that the existing
# gates drive most often, at the middle of its registers. Driven straight
# by the gate, the view counter's 13 clock pins saw 85.6 ps of slew at TT.
proc gate_buffer_rule {} {
  set masters {}
  set direct 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [lsearch -exact $::eco_added [$inst getName]] >= 0} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [regexp {^BUF} [[[lindex $loads 0] getMaster] getName]]} {
      dict incr masters [[[lindex $loads 0] getMaster] getName]
    } elseif {[llength $loads] > $direct} {
      set direct [llength $loads]
    }
  }
  set master ""
  set count 0
  dict for {name uses} $masters {
    if {$uses > $count} {
      set master $name
      set count $uses
    }
  }
  puts "function eco: the tree buffers $count existing clock gates with $master, and leaves gates of up to $direct registers unbuffered"
  return [list $master $direct]
}

proc eco_buffer_gate {gate_name master direct} {
  set block [ord::get_db_block]
  set gate [$block findInst [escaped $gate_name]]
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] <= $direct || $master eq ""} {
    puts "function eco: $gate_name drives its [llength $sinks] registers directly"
    return
  }
  set x 0
  set y 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] sx sy
    incr x $sx
    incr y $sy
  }
  set name [escaped [plain ${gate_name}_clkbuf]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  place_near $buffer [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
  set net [eco_net [plain ${gate_name}_gclk]]
  $net setSigType CLOCK
  $gated setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $net
  dict set ::eco_anchor [$buffer getName] [list cell $gate_name]
  lappend ::eco_added [$buffer getName]
  puts "function eco: add [$buffer getName] $master after $gate_name for its [llength $sinks] registers"
}

if {[llength $eco_gates] > 0} {
  lassign [gate_buffer_rule] gate_buffer gate_direct
  foreach gate_name $eco_gates {
    eco_buffer_gate $gate_name $gate_buffer $gate_direct
  }
}

# Legalize the new cells, each placed at its endpoint, with every other
# cell held in place
set free {}
foreach name [concat $eco_added $eco_replaced] {
  dict set free $name 1
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
if {[llength $eco_added] > 0} {
  detailed_placement
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Take the wires off the nets whose pins changed, or whose cells moved or
# were resized, and route them again on the kept guides of the rest
proc changed_nets {pins_before instances_before} {
  set block [ord::get_db_block]
  set shifted {}
  dict for {name state} [snapshot_instances $block] {
    if {[dict exists $instances_before $name] && [dict get $instances_before $name] ne $state} {
      dict set shifted $name 1
    }
  }
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        if {[dict exists $shifted [[$iterm getInst] getName]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      lappend touched $net
    }
  }
  return $touched
}

proc route_nets {nets drc_report} {
  global droute_iterations
  if {[llength $nets] == 0} {
    return
  }
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -droute_end_iter $droute_iterations -verbose 1
}

proc count_violations {drc_report} {
  set violations 0
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    foreach line [split [read $handle] \n] {
      if {[string match "violation type*" $line]} {
        incr violations
      }
    }
    close $handle
  }
  return $violations
}

set touched [changed_nets $pins_before $before]
set patched_nets {}
foreach net $touched {
  dict set patched_nets [$net getName] 1
}
route_nets $touched $reports/function_eco_drc.rpt

# Time the patch on the extracted wires, with the constraints read on the
# extracted clock tree
time_checkpoint $droute_stage $results/function_eco.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
time_checkpoint $droute_stage $results/function_eco.spef 0
foreach corner $corners {
  puts [format "function eco: patch placed, %s setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}

# Read the late clock arrival of every register at the slow corner
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 1 $pin}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return $late
  }
  return ""
}

proc module_of {name} {
  set module ""
  regexp {^(.*)\.[^.]*$} [regsub {\$.*$} $name ""] -> module
  return $module
}

proc register_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]] || [get_property $cell is_macro]} {
      continue
    }
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      dict set arrivals [get_full_name $cell] $arrival
    }
  }
  return $arrivals
}

# Balance each new clock gate. While its registers' clock arrives more than
# 5 ps after the latest of their module's other registers, the gate takes
# its clock one buffer nearer the root, up to three buffers. It keeps the
# tap whose arrival lies nearest the module's range.
proc gated_window {gate} {
  set gated {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        dict set gated [plain [$inst getName]] 1
      }
    }
  }
  set added {}
  foreach name $::eco_added {
    dict set added [plain $name] 1
  }
  set module [module_of [lindex [dict keys $gated] 0]]
  set earliest ""
  set latest ""
  set gated_latest ""
  dict for {name arrival} [register_arrivals] {
    set name [plain $name]
    if {[dict exists $gated $name]} {
      if {$gated_latest eq "" || $arrival > $gated_latest} {
        set gated_latest $arrival
      }
    } elseif {![dict exists $added $name] && [string first "$module." $name] == 0} {
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
      }
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  return [list $gated_latest $earliest $latest]
}

proc move_gate_clock {gate net} {
  set old [[$gate findITerm CLK] getNet]
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $net
  route_nets [list $old $net] $::reports/function_eco_clock_drc.rpt
  time_checkpoint $::droute_stage $::results/function_eco.spef
}

foreach gate_name $eco_gates {
  set gate [$block findInst $gate_name]
  set taps {}
  for {set step 0} {$step <= 3} {incr step} {
    lassign [gated_window $gate] gated_latest earliest latest
    set clock_net [[$gate findITerm CLK] getNet]
    puts "function eco: $gate_name clocks its registers at $gated_latest ps from [$clock_net getName],\
      its module's at $earliest to $latest ps"
    if {$gated_latest eq "" || $latest eq ""} {
      break
    }
    set off [expr {$gated_latest > $latest ? $gated_latest - $latest : ($gated_latest < $earliest ? $earliest - $gated_latest : 0)}]
    lappend taps [list $off $clock_net]
    if {$gated_latest <= $latest + 5 || $step == 3} {
      break
    }
    set driver ""
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    move_gate_clock $gate [[$driver findITerm A] getNet]
  }
  if {[llength $taps] > 0} {
    set best [lindex [lsort -real -index 0 $taps] 0 1]
    if {$best ne [[$gate findITerm CLK] getNet]} {
      move_gate_clock $gate $best
    }
    puts "function eco: $gate_name keeps its clock from [$best getName]"
  }
}

# Repair the patch alone. Every cell and net that the patch did not touch is
# held, so that repair sizes and buffers only the new logic and the nets
# that feed it, and leaves the signed-off rest as it is.
set held_insts {}
set held_nets {}
set patch_cells {}
foreach name [concat $eco_added $eco_replaced] {
  dict set patch_cells $name 1
}
foreach inst [$block getInsts] {
  if {![dict exists $patch_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $patched_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set repair_before [snapshot_instances $block]
set repair_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set repair_pins [$net getName] [net_pins $net]
  }
}
repair_design
repair_timing -setup -setup_margin $function_eco_setup_margin
repair_hold $function_eco_hold_margin $function_eco_setup_margin
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Legalize what repair added, with every other cell held, and route the nets
# that it changed
set free {}
dict for {name state} [snapshot_instances $block] {
  if {![dict exists $repair_before $name] || [lindex [dict get $repair_before $name] 0] ne [lindex $state 0]} {
    dict set free $name 1
  }
}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
if {[dict size $free] > 0} {
  detailed_placement
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
set repaired [changed_nets $repair_pins $repair_before]
route_nets $repaired $reports/function_eco_repair_drc.rpt
save_checkpoint 8_droute

# Print and keep what changed against the start
set after [snapshot_instances $block]
set added {}
set resized {}
set moved {}
set removed {}
dict for {name state} $after {
  if {![dict exists $before $name]} {
    lappend added $name
  } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
    lappend resized $name
  } elseif {[dict get $before $name] ne $state} {
    lappend moved $name
  }
}
dict for {name state} $before {
  if {![dict exists $after $name]} {
    lappend removed $name
  }
}
set rerouted [changed_nets $pins_before $before]
set violations [expr {[count_violations $reports/function_eco_drc.rpt] + [count_violations $reports/function_eco_repair_drc.rpt]}]
puts "function eco: [llength $added] cells added, [llength $resized] resized, [llength $removed] removed,\
  [llength $moved] moved, [llength $rerouted] nets rerouted, $violations router violations"
set handle [open $reports/function_eco.rpt w]
puts $handle "cells_added [llength $added]"
puts $handle "cells_resized [llength $resized]"
puts $handle "cells_removed [llength $removed]"
puts $handle "cells_moved [llength $moved]"
puts $handle "nets_rerouted [llength $rerouted]"
puts $handle "router_violations $violations"
foreach name $added {
  puts $handle "added $name [lindex [dict get $after $name] 0]"
}
foreach name $resized {
  puts $handle "resized $name [lindex [dict get $before $name] 0] [lindex [dict get $after $name] 0]"
}
foreach name $removed {
  puts $handle "removed $name [lindex [dict get $before $name] 0]"
}
foreach name $moved {
  puts $handle "moved $name"
}
foreach net $rerouted {
  puts $handle "rerouted [$net getName]"
}
close $handle

# Time the result at both corners
time_checkpoint $droute_stage $results/function_eco.spef
report_stage function_eco
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 40 -format end > $reports/function_eco_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 40 -format end > $reports/function_eco_hold_$corner.rpt
}
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $reports/function_eco_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/function_eco_limits.rpt

# Compare the clock arrival of each new or replaced register with the
# arrivals of the registers of its module and its submodules, at the slow
# corner
set patched {}
foreach name [concat $eco_scan $eco_replaced] {
  dict set patched [plain $name] [module_of [plain $name]]
}
set module_arrivals {}
set patched_arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]] || [get_property $cell is_macro]} {
    continue
  }
  set inst_name [plain [get_full_name $cell]]
  if {[dict exists $patched $inst_name]} {
    dict set patched_arrivals $inst_name [clock_arrival $pin]
    continue
  }
  foreach module [lsort -unique [dict values $patched]] {
    if {($module eq "" && [string first . $inst_name] < 0) || ($module ne "" && [string first "$module." $inst_name] == 0)} {
      set arrival [clock_arrival $pin]
      if {$arrival ne ""} {
        dict lappend module_arrivals $module $arrival
      }
    }
  }
}
set handle [open $reports/function_eco_clock.rpt w]
dict for {module arrivals} $module_arrivals {
  set arrivals [lsort -real $arrivals]
  puts $handle [format "module %s: %d registers, clock arrival %s to %s ps" [expr {$module eq "" ? "top" : $module}] \
    [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
  dict for {name home} $patched {
    if {$home eq $module} {
      puts $handle "  $name [dict get $patched_arrivals $name] ps"
    }
  }
}
close $handle
puts "function eco: clock arrivals of the new registers in $reports/function_eco_clock.rpt"
