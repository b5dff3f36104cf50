# Clock tree report

source [file join [file dirname [info script]] setup.tcl]

if {[info exists ::env(CLOCK_STAGE)]} {
  set stage $::env(CLOCK_STAGE)
} else {
  set stage final
}
load_checkpoint $stage
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {$stage eq "final"} {
  set stage_number $droute_stage
} else {
  scan $stage %d stage_number
}
set spef $results/${design}_clock.spef
time_checkpoint $stage_number $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
time_checkpoint $stage_number $spef 0

# Read the early and late arrival of a rising clock edge at a pin
proc clock_arrival {pin corner} {
  set option [expr {[llength $::corners] > 1 ? [list -scene $corner] : {}}]
  with_output_to_variable text {report_arrival {*}$option -digits 3 $pin}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# Sort the clock pins into registers and SRAMs. Clock gates are branches of
# the tree, not sinks, and hardened blocks are reported apart below.
set registers {}
set srams {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell]} {
    continue
  }
  if {$cell eq $sram_master} {
    lappend srams $pin
  } elseif {[get_property [get_cells -of_objects $pin] is_macro]} {
    continue
  } else {
    lappend registers $pin
  }
}

# Find the registers that ports reach or leave from, the test pins aside
set port_registers {}
foreach port [get_ports -quiet *] {
  set name [get_full_name $port]
  if {$name eq "clk" || $name in $static_test_ports} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -group_path_count 1000 -endpoint_path_count 1]
    set side endpoint
  } else {
    set ends [find_timing_paths -to $port -group_path_count 1000 -endpoint_path_count 1]
    set side startpoint
  }
  foreach end $ends {
    set pin [get_property $end $side]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {![string match ICG* [get_property $cell ref_name]]} {
      dict set port_registers [get_full_name $cell] 1
    }
  }
}

set lines {}
lappend lines "clock tree of $design at $stage: [llength $registers] registers, [llength $srams] SRAMs,\
 [dict size $port_registers] port registers"
foreach corner $corners {

  # Sum the register arrivals, early and late
  set sum 0.0
  set low {}
  set high {}
  set arrivals {}
  foreach pin $registers {
    set pair [clock_arrival $pin $corner]
    if {$pair eq ""} {
      continue
    }
    lassign $pair early late
    set middle [expr {($early + $late) / 2.0}]
    dict set arrivals [get_full_name [get_cells -of_objects $pin]] $middle
    set sum [expr {$sum + $middle}]
    set low [expr {$low eq "" ? $early : min($low, $early)}]
    set high [expr {$high eq "" ? $late : max($high, $late)}]
  }
  set mean [expr {$sum / [dict size $arrivals]}]
  set values [lsort -real [dict values $arrivals]]
  set first [lindex $values 0]
  set last [lindex $values end]
  lappend lines [format "%-5s insertion delay: mean %.1f ps, register arrivals %.1f to %.1f ps\
 (skew %.1f ps), early to late %.1f to %.1f ps" $corner $mean $first $last [expr {$last - $first}] $low $high]

  # Compare the SRAM clock pins with the register mean
  set offsets {}
  foreach pin $srams {
    set pair [clock_arrival $pin $corner]
    if {$pair ne ""} {
      lappend offsets [expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0 - $mean}]
    }
  }
  if {[llength $offsets] > 0} {
    set offsets [lsort -real $offsets]
    lappend lines [format "%-5s SRAM clock pins: %.1f to %.1f ps from the register mean" \
      $corner [lindex $offsets 0] [lindex $offsets end]]
  }

  # Compare the clock pins of hardened blocks with the register mean. Their
  # own insertion delay, which their timing views carry, comes on top.
  set offsets {}
  foreach inst [get_cells -quiet *] {
    if {[get_property $inst is_macro] && [get_property $inst ref_name] ne $sram_master} {
      set pair [clock_arrival [get_pins [get_full_name $inst]/clk] $corner]
      if {$pair ne ""} {
        lappend offsets [expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0 - $mean}]
      }
    }
  }
  if {[llength $offsets] > 0} {
    set offsets [lsort -real $offsets]
    lappend lines [format "%-5s block clock pins: %.1f to %.1f ps from the register mean, before the blocks' own delay" \
      $corner [lindex $offsets 0] [lindex $offsets end]]
  }

  # Hold the port registers to the mean
  set worst 0.0
  set worst_name ""
  set outside 0
  dict for {name one} $port_registers {
    if {![dict exists $arrivals $name]} {
      continue
    }
    set offset [expr {[dict get $arrivals $name] - $mean}]
    if {abs($offset) > $port_skew_limit} {
      incr outside
    }
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name $name
    }
  }
  lappend lines [format "%-5s port registers: worst %.1f ps from the mean (%s), %d beyond %.0f ps" \
    $corner $worst $worst_name $outside $port_skew_limit]
}

set handle [open $reports/clock.rpt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
report_clock_skew >> $reports/clock.rpt
