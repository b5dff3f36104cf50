# Post-route ECO

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/report.tcl

# The routed database to repair: the routing stage's, or with ECO_FROM
# another checkpoint under RESULTS
load_checkpoint [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "8_droute"}]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]

# Take margins from the environment for a trial round
foreach {variable name} {eco_setup_margin ECO_SETUP_MARGIN eco_hold_margin ECO_HOLD_MARGIN} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}

# Time the extracted routes at both corners, with the constraints read on the
# extracted clock tree
time_checkpoint $droute_stage $results/eco_before.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Count what violates. The static test pins are freed while the electrical
# limits are counted, since sign-off holds their nets to the limits in the
# shift mode too.
proc count_violations {} {
  global corners static_test_ports eco_setup_margin eco_hold_margin
  set counts {}
  foreach corner $corners {
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    set setup [sta::worst_slack -max {*}$option]
    set hold [sta::worst_slack -min {*}$option]
    dict set counts setup_$corner [expr {$setup < $eco_setup_margin}]
    dict set counts hold_$corner [expr {$hold < $eco_hold_margin}]
    puts [format "eco: %s setup %.1f ps, hold %.1f ps" $corner $setup $hold]
  }
  unset_case_analysis [get_ports $static_test_ports]
  dict set counts slew [sta::max_slew_violation_count]
  dict set counts capacitance [sta::max_capacitance_violation_count]
  dict set counts fanout [sta::max_fanout_violation_count]
  foreach port $static_test_ports {
    set_case_analysis 0 [get_ports $port]
  }
  puts "eco: slew [dict get $counts slew], capacitance [dict get $counts capacitance],\
    fanout [dict get $counts fanout] violations"
  return $counts
}

# Snapshot each instance's master and place, and each net's pins, to find
# what the repair changed
proc snapshot_instances {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

# Setup from hold cells: a hold delay cell on a path that is short of
# eco_hold_cell_margin at the slow corner is swapped for the fastest hold
# cell (hold_cells, fastest first) that keeps hold_margin of hold slack on
# every path through it at the fast corner. 0 turns this off.
proc recover_hold_cells {} {
  global eco_hold_cell_margin hold_cells hold_margin corners
  set swapped {}
  if {$eco_hold_cell_margin <= 0} {
    return $swapped
  }
  set slow [expr {[llength $corners] > 1 ? [list -corner slow] : {}}]
  set fast [expr {[llength $corners] > 1 ? [list -corner fast] : {}}]
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max {*}$slow -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $eco_hold_cell_margin] {
    foreach point [get_property $path_end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne "" && [lsearch -exact $hold_cells [get_property $cell ref_name]] >= 0} {
        dict set candidates [get_full_name $cell] [get_property $cell ref_name]
      }
    }
  }
  dict for {name master} $candidates {
    set kept ""
    foreach faster $hold_cells {
      if {$faster eq $master} {
        break
      }
      replace_cell [get_cells $name] $faster
      set worst ""
      foreach path_end [find_timing_paths -path_delay min {*}$fast -through [get_pins -of_objects [get_cells $name] -filter "direction == output"]] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst ne "" && $worst >= $hold_margin} {
        set kept $faster
        puts [format "eco: hold cell %s from %s to %s, hold slack through it %.1f ps" $name $master $faster $worst]
        lappend swapped $name
        break
      }
    }
    if {$kept eq ""} {
      replace_cell [get_cells $name] $master
      puts "eco: hold cell $name keeps $master"
    }
  }
  return $swapped
}

set before [snapshot_instances $block]
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Repair on the extracted parasitics and keep the guides of untouched nets
global_route -start_incremental
set swapped [recover_hold_cells]
set counts [count_violations]
set violating 0
dict for {key value} $counts {
  if {$value > 0} {
    incr violating
  }
}

if {$violating == 0 && [llength $swapped] == 0} {
  # Leave the routed database as it is
  puts "eco: nothing violates, no change"
  save_checkpoint 9_eco
  set handle [open $reports/eco_changes.rpt w]
  puts $handle "eco_cells_added 0\neco_cells_resized 0\neco_cells_removed 0\neco_nets_rerouted 0"
  close $handle
  report_stage eco
  exit
}

if {$violating > 0} {
  repair_design_with_test_pins
  repair_timing -setup -setup_margin $eco_setup_margin
  # Hold is repaired as the flow's own hold repair repairs it, to hold_margin
  # (or to the miss margin, if that is larger) while keeping setup_margin
  repair_hold [expr {max($hold_margin, $eco_hold_margin)}] $setup_margin
}

# Legalize what repair added or resized, with every other cell held in its
# place, so that the routed cells keep their places and wires
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the changed cells and the nets whose pins changed or moved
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

set shifted {}
foreach name [concat $moved $resized] {
  dict set shifted $name 1
}
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [net_pins $net]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {[dict exists $shifted $inst_name]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    lappend touched $net
  }
}

# Take the wires off the touched nets and route them again
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $droute_iterations -verbose 1

set violations 0
if {[file exists $reports/eco_drc.rpt]} {
  set handle [open $reports/eco_drc.rpt]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $handle
}
save_checkpoint 9_eco

# Print and keep what changed
puts "eco: [llength $added] cells added, [llength $resized] resized, [llength $removed] removed,\
  [llength $moved] moved, [llength $touched] nets rerouted, $violations router violations"
set handle [open $reports/eco_changes.rpt w]
puts $handle "eco_cells_added [llength $added]"
puts $handle "eco_cells_resized [llength $resized]"
puts $handle "eco_cells_removed [llength $removed]"
puts $handle "eco_cells_moved [llength $moved]"
puts $handle "eco_nets_rerouted [llength $touched]"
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
close $handle

# Time the result at both corners
time_checkpoint $droute_stage
report_stage eco
count_violations
