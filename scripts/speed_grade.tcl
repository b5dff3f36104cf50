# Speed grade setup diagnosis

# One level (lane, top) or the flat design a session, at the slow corner in
# the functional mode. Levels run in openroad, the flat design in sta:
#   LEVEL=lane PERIOD=909 openroad -threads 1 -no_splash -exit scripts/speed_grade.tcl
#   LEVEL=flat PARASITICS=layout sta -no_splash -exit scripts/speed_grade.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set level [setting LEVEL lane]
set period [setting PERIOD 909]
set reference_period [setting REFERENCE_PERIOD 1000]
set parasitics [setting PARASITICS signoff]
set build [setting BUILD $root/build]
set signoff_lane [setting SIGNOFF_LANE $build/signoff/runoff_lane]
set signoff_top [setting SIGNOFF_TOP $build/signoff/runoff]
set out [setting OUT $build/speed_grade]
set sram_master [setting SRAM_MASTER fakeram_256x64]
file mkdir $out
set stem $out/${level}_${parasitics}_$period
set ::env(PERIOD) $period
if {[info exists ::env(PLATFORM_DIR)]} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
} else {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
}
puts "speed grade: $level at $period ps, $parasitics parasitics, into $stem.*"

# Read the slow cells. Sign-off patches the clock gates in its copies of the
# SEQ libraries, so those copies are read where a sign-off run left them.
set signoff_dir [expr {$level eq "lane" ? $signoff_lane : $signoff_top}]
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  set seq asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  set patched [glob -nocomplain $signoff_dir/liberty/*/*/*/platforms/asap7/lib/NLDM/$seq]
  if {[llength $patched]} {
    read_liberty [lindex $patched 0]
  } else {
    read_liberty $lib_dir/$seq
  }
}
read_liberty [setting SRAM_LIB $build/sram/$sram_master.lib]
if {$level eq "top"} {
  read_liberty [setting LANE_LIB $build/runoff_lane/runoff_lane_slow.lib]
}

# Pick the parasitics of one level
proc level_spef {design signoff} {
  if {$::parasitics eq "signoff"} {
    return $signoff/parasitics/SS.spef
  }
  return $::build/$design/final.spef
}

# Load a level from its database, or the flat design from both netlists
if {$level eq "flat"} {
  set design runoff
  set from [expr {$parasitics eq "signoff" ? "signoff" : "layout"}]
  set lane_netlist [setting LANE_NETLIST [expr {$from eq "signoff" ? "$signoff_lane/layout/final.v" : "$build/runoff_lane/final.v"}]]
  set top_netlist [setting TOP_NETLIST [expr {$from eq "signoff" ? "$signoff_top/layout/final.v" : "$build/runoff/final.v"}]]
  read_verilog $lane_netlist
  read_verilog $top_netlist
  link_design runoff
  set spefs [list {} [setting TOP_SPEF [level_spef runoff $signoff_top]]]
  foreach lane [get_cells -filter "ref_name == runoff_lane" *] {
    lappend spefs [get_full_name $lane] [setting LANE_SPEF [level_spef runoff_lane $signoff_lane]]
  }
} else {
  set design [expr {$level eq "lane" ? "runoff_lane" : "runoff"}]
  set odb $signoff_dir/layout/final.odb
  if {![file exists $odb]} {
    set odb $build/$design/final.odb
  }
  read_db [setting ODB $odb]
  set spefs [list {} [setting SPEF [level_spef $design $signoff_dir]]]
}
puts "speed grade: [llength [sta::network_leaf_instances]] leaf instances in $design"

# Annotate the extracted wires
proc annotate {spefs} {
  foreach {path spef} $spefs {
    set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    sta::set_path_divider $divider
    if {$path eq ""} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
    sta::set_path_divider /
  }
}
annotate $spefs

# Read the constraints on the annotated tree, as sign-off does. The SPEF is
# read again after them, because the timer keeps each net's reduced model
# from the first arrival the SDC asked for, and set_load would miss it.
set ::clock_tree_built 1
set sdc [setting SDC $root/constraints/${design}_func.sdc]
set here [pwd]
cd $root
read_sdc $sdc
cd $here
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
annotate $spefs
report_parasitic_annotation

# Record the mean register arrival that the port budgets count from
set mean [mean_clock_arrival clk]
set reference [get_full_name [lindex [at_mean_arrival clk] 3]]
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
puts [format "speed grade: mean register arrival %.1f ps (reference %s), WNS %.1f ps, TNS %.1f ps" $mean $reference $wns $tns]

# Tell ports and block pins from registers and SRAMs
proc boundary {pin} {
  if {[get_property $pin is_port]} {
    return 1
  }
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  return [expr {![string match *_ASAP7_* $ref] && $ref ne $::sram_master}]
}

# Name a class member: register or SRAM by instance, port or block pin by stem
proc member {pin} {
  if {[get_property $pin is_port]} {
    return [regsub -all {\[[^\]]*\]} [get_full_name $pin] {}]
  }
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  if {[boundary $pin]} {
    set name [get_full_name $pin]
  } else {
    set name [get_full_name $cell]
  }
  set name [regsub {\$_[A-Za-z0-9_]*$} $name {}]
  set name [regsub -all {\[[^\]]*\]} $name {}]
  return [regsub -all {([A-Za-z_])[0-9]+/} $name {\1*/}]
}

# Copy a path's pins and arrivals at once, because a later timing query
# can free the path behind the timer's path end
proc trace_path {end} {
  set trace {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin is_port]} {
      set kind [expr {[llength $trace] ? "wire" : "port"}]
      lappend trace [list [get_full_name $pin] $arrival $kind {} {}]
      continue
    }
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {[llength $trace] && [get_property $pin direction] ne "output"} {
      set kind wire
    } else {
      set kind [expr {$ref eq $::sram_master ? "sram" : "cell"}]
    }
    lappend trace [list [get_full_name $pin] $arrival $kind [get_full_name $cell] $ref]
  }
  return $trace
}

# Time every endpoint once
puts "speed grade: timing every endpoint"
set ends [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack]
set failing {}
set slacks {}
set classes {}
set port_classes {}
set handle [open $stem.endpoints.tsv w]
puts $handle "slack_ps\tendpoint\tstartpoint\tclass"
foreach end $ends {
  set slack [get_property $end slack]
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set class "[member $start_pin] -> [member $end_pin]"
  puts $handle [format "%.1f\t%s\t%s\t%s" $slack [get_full_name $end_pin] [get_full_name $start_pin] $class]
  lappend slacks $slack
  dict lappend classes $class [list $slack [get_full_name $end_pin]]
  if {[boundary $start_pin] || [boundary $end_pin]} {
    dict set port_classes $class 1
  }
  if {$slack < 0} {
    lappend failing $class [trace_path $end]
  }
}
close $handle
set failing_count [expr {[llength $failing] / 2}]
puts "speed grade: $failing_count of [llength $ends] endpoints fail"

# Bin the slack each endpoint would have at the reference period
set shift [expr {$reference_period - $period}]
set bins [dict create below 0 above 0]
for {set low 0} {$low < 100} {incr low 10} {
  dict set bins $low 0
}
foreach slack $slacks {
  set slack [expr {$slack + $shift}]
  if {$slack < 0} {
    dict incr bins below
  } elseif {$slack >= 100} {
    dict incr bins above
  } else {
    dict incr bins [expr {int($slack / 10) * 10}]
  }
}
set handle [open $stem.histogram.tsv w]
puts $handle "slack_at_${reference_period}_ps\tendpoints"
puts $handle "below 0\t[dict get $bins below]"
for {set low 0} {$low < 100} {incr low 10} {
  puts $handle "$low to [expr {$low + 10}]\t[dict get $bins $low]"
}
puts $handle "100 and above\t[dict get $bins above]"
close $handle

# Split a path's arrival into cell, wire and SRAM delay, and list its cells.
# A register's clock-to-output delay counts as cell delay, an SRAM's as
# access. The external delay ahead of an input port counts in none.
proc split_path {trace} {
  lassign [lindex $trace 0] first previous kind launcher
  set delays [dict create cell 0.0 wire 0.0 sram 0.0]
  set cells {}
  if {$kind ne "port"} {
    set clock_pin [get_pins -quiet -of_objects [get_cells $launcher] -filter "is_register_clock"]
    if {[llength $clock_pin]} {
      set launch [expr {$previous - [get_property [lindex $clock_pin 0] arrival_max_rise]}]
      dict set delays $kind $launch
    }
  }
  foreach step [lrange $trace 1 end] {
    lassign $step pin arrival kind cell ref
    set delay [expr {$arrival - $previous}]
    set previous $arrival
    dict set delays $kind [expr {[dict get $delays $kind] + $delay}]
    if {$kind ne "wire"} {
      lappend cells [list $cell $ref]
    }
  }
  return [list $delays $cells]
}

# Describe every class with a failing endpoint on its worst path
puts "speed grade: grouping the failing endpoints"
set worst_traces {}
foreach {class trace} $failing {
  if {![dict exists $worst_traces $class]} {
    dict set worst_traces $class $trace
  }
}
set rows {}
foreach {class members} $classes {
  set fails [llength [lmap item $members { if {[lindex $item 0] >= 0} continue; set item }]]
  lappend rows [list $class $fails [llength $members] {*}[lindex [lsort -real -index 0 $members] 0]]
}
set rows [lsort -real -index 3 $rows]
set handle [open $stem.classes.tsv w]
puts $handle "class\tfailing\tendpoints\tworst_ps\tdepth\tcell_pct\twire_pct\tsram_pct\tworst_endpoint"
set port_handle [open $stem.ports.tsv w]
puts $port_handle "class\tfailing\tendpoints\tworst_ps\tworst_endpoint"
foreach row $rows {
  lassign $row class fails count worst end_name
  if {[dict exists $port_classes $class]} {
    puts $port_handle [format "%s\t%d\t%d\t%.1f\t%s" $class $fails $count $worst $end_name]
  }
  if {$fails == 0} {
    continue
  }
  lassign [split_path [dict get $worst_traces $class]] delays cells
  set total [expr {[dict get $delays cell] + [dict get $delays wire] + [dict get $delays sram]}]
  set shares [lmap kind {cell wire sram} { expr {100.0 * [dict get $delays $kind] / $total} }]
  puts $handle [format "%s\t%d\t%d\t%.1f\t%d\t%.0f\t%.0f\t%.0f\t%s" $class $fails $count $worst [llength $cells] \
    {*}$shares $end_name]
}
close $handle
close $port_handle

# Count threshold flavours on the failing paths and in the whole level
proc flavour {ref} {
  if {[regexp {_(R|L|SL)$} $ref -> suffix]} {
    return $suffix
  }
  return ""
}
puts "speed grade: counting threshold flavours"
set on_paths {}
foreach {class trace} $failing {
  foreach step [lrange $trace 1 end] {
    lassign $step pin arrival kind cell ref
    if {$kind eq "cell"} {
      dict set on_paths $cell $ref
    }
  }
}
set mix [dict create R 0 L 0 SL 0]
set timed [llength $ends]
set path_mix [dict create R 0 L 0 SL 0]
foreach instance [sta::network_leaf_instances] {
  set ref [[$instance cell] name]
  if {[$instance liberty_cell] eq "NULL" || [regexp {^(TAPCELL|FILLER|DECAP)} $ref]} {
    continue
  }
  set suffix [flavour $ref]
  if {$suffix ne ""} {
    dict incr mix $suffix
  }
}
dict for {name ref} $on_paths {
  set suffix [flavour $ref]
  if {$suffix ne ""} {
    dict incr path_mix $suffix
  }
}
set handle [open $stem.vt.tsv w]
puts $handle "flavour\tfailing_path_cells\tpct\tall_cells\tpct"
set path_total [tcl::mathop::+ {*}[dict values $path_mix]]
set total [tcl::mathop::+ {*}[dict values $mix]]
foreach suffix {R L SL} {
  puts $handle [format "%s\t%d\t%.1f\t%d\t%.1f" $suffix [dict get $path_mix $suffix] \
    [expr {$path_total ? 100.0 * [dict get $path_mix $suffix] / $path_total : 0}] \
    [dict get $mix $suffix] [expr {100.0 * [dict get $mix $suffix] / $total}]]
}
close $handle

# Report the worst paths and the worst port paths in full
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded -digits 1 > $stem.worst.rpt
report_checks -path_delay max -from [all_inputs] -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 > $stem.port_paths.rpt
report_checks -path_delay max -to [all_outputs] -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 >> $stem.port_paths.rpt

# Write the totals
set handle [open $stem.summary.txt w]
puts $handle "level $level"
puts $handle "period_ps $period"
puts $handle "parasitics $parasitics [lrange $spefs 1 1]"
puts $handle [format "mean_register_arrival_ps %.1f" $mean]
puts $handle "reference_pin $reference"
puts $handle [format "setup_wns_ps %.1f" $wns]
puts $handle [format "setup_tns_ps %.1f" $tns]
puts $handle "failing_endpoints $failing_count"
puts $handle "timed_endpoints $timed"
puts $handle "failing_path_cells [dict size $on_paths]"
close $handle
puts "speed grade: done, $failing_count failing endpoints, TNS [format %.1f $tns] ps"
