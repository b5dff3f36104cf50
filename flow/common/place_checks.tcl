# Placement checks

# These stop the flow at placement on a constraint that matches nothing, an
# unconstrained endpoint, an illegal macro or an unconnected supply pin.
set block [ord::get_db_block]
set problems 0

# Read the constraints again with every object query required to match
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query strict_$query
  proc $query {args} [format {
    set found [strict_%1$s {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      error "constraint query %1$s $args matches nothing"
    }
    return $found
  } $query]
}
set sdc_status [catch {read_sdc $::env(SDC)} sdc_message]
foreach query $queries {
  rename $query {}
  rename strict_$query $query
}
if {$sdc_status} {
  puts "check: $sdc_message"
  incr problems
} else {
  puts "check: every constraint query matches"
}

# Check for unconstrained endpoints, unclocked registers and loops. The
# asynchronous inputs are bounded by a maximum delay and have no input
# delay, so they get one of 0 for the rest of this session, which ends with
# the checkpoint and a report.
if {[llength $async_inputs] > 0} {
  set_input_delay 0 -clock [get_clocks clk] [get_ports $async_inputs]
}
if {[check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_input_delay -no_output_delay]} {
  puts "check: every endpoint is constrained"
} else {
  puts "check: check_setup reports the paths above"
  incr problems
}

# Check each macro: fixed, inside the core, on the manufacturing grid, apart
# from the rest
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "check: macro $name is [$inst getPlacementStatus], not fixed"
    incr problems
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check: macro $name reaches outside the core"
    incr problems
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    puts "check: macro $name is off the manufacturing grid"
    incr problems
  }
  foreach other $macros {
    if {$other eq $inst || [$other getId] < [$inst getId]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "check: macros $name and [$other getName] overlap"
      incr problems
    }
  }
}
puts "check: [llength $macros] macros checked"

# Check that every supply pin is on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      if {$open_supplies < 10} {
        puts "check: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  incr problems
}
puts "check: $open_supplies supply pins unconnected"

if {$problems > 0} {
  error "placement checks: $problems problems"
}
puts "placement checks passed"
