# Hold padding diagnosis

# One analysis a session, named by ANALYSIS, on the build under RESULTS:
#   scan     times 6_cts at the fast corner with its hold buffers removed
#            (SDC and MODE name the mode) and classes every end under the
#            hold margin
#   padding  finds the ends that the routing stages padded and prices the
#            coupling on their paths in the extracted final database
#   cells    lists the kit's buffers that could serve as a hold delay cell
# DESIGN, RESULTS, SDC and, at the top, LANE_LIB are set as for the flow.
# Tables go to OUT.

set analysis $::env(ANALYSIS)
set out_dir $::env(OUT)
file mkdir $out_dir

# Time the fast corner alone
set ::env(CORNER) fast
unset -nocomplain ::env(CORNERS)
source [file join [file dirname [info script]] .. flow common setup.tcl]
set lib_dir $platform_dir/lib/NLDM

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc median {values} {
  return [percentile $values 50]
}

proc percentile {values share} {
  set sorted [lsort -real $values]
  if {[llength $sorted] == 0} {
    return 0.0
  }
  set index [expr {int(ceil($share / 100.0 * [llength $sorted])) - 1}]
  return [lindex $sorted [expr {max(0, $index)}]]
}

proc write_table {name header rows} {
  set handle [open $::out_dir/$name w]
  puts $handle [join $header \t]
  foreach row $rows {
    puts $handle [join $row \t]
  }
  close $handle
  puts "hold diagnosis: [llength $rows] rows in $::out_dir/$name"
}

# Read one Liberty table: the values at one input slew, against load
proc table_row {text slew} {
  regexp {index_1 \("([^"]*)"\)} $text -> slews
  regexp {index_2 \("([^"]*)"\)} $text -> loads
  regexp {values \((.*?)\);} $text -> values
  set rows [regexp -all -inline {"[^"]*"} $values]
  set row_index [lsearch -exact -real [split [string map {" " ""} $slews] ,] $slew]
  set row [split [string map {"\"" "" " " ""} [lindex $rows $row_index]] ,]
  set load_list [split [string map {" " ""} $loads] ,]
  return [list $load_list $row]
}

# Interpolate a table row at one load, or extend its first step below it
proc at_load {loads values load} {
  set index 1
  while {$index < [llength $loads] - 1 && [lindex $loads $index] < $load} {
    incr index
  }
  set low_load [lindex $loads [expr {$index - 1}]]
  set high_load [lindex $loads $index]
  set low [lindex $values [expr {$index - 1}]]
  set high [lindex $values $index]
  return [expr {$low + ($high - $low) * ($load - $low_load) / ($high_load - $low_load)}]
}

# Read a cell's text from a Liberty file, which is cached whole
proc liberty_cell {file cell} {
  if {![info exists ::liberty_text($file)]} {
    set handle [open $file]
    if {[string match *.gz $file]} {
      zlib push gunzip $handle
    }
    set ::liberty_text($file) [read $handle]
    close $handle
  }
  set text $::liberty_text($file)
  set start [string first "cell ($cell)" $text]
  if {$start < 0} {
    return ""
  }
  set end [string first "\n  cell (" $text [expr {$start + 10}]]
  if {$end < 0} {
    set end [string length $text]
  }
  return [string range $text $start $end]
}

# Find the FF Liberty file of a master by its family and threshold
proc fast_liberty {master} {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master]} {
    return ""
  }
  set vt [dict get {R RVT L LVT SL SLVT} [lindex [split $master _] end]]
  foreach family {INVBUF SIMPLE AO OA SEQ} {
    set pattern $::lib_dir/asap7sc7p5t_${family}_${vt}_FF_nldm_*.lib*
    foreach file [glob -nocomplain $pattern] {
      if {[liberty_cell $file $master] ne ""} {
        return $file
      }
    }
  }
  return ""
}

# Take a driver's resistance as the delay slope over light loads (up to
# 6 fF, or the first two of a strong cell) at 10 ps input slew, the larger
# of rise and fall, in kohm (ps/fF)
proc drive_resistance {master} {
  if {[info exists ::drive_cache($master)]} {
    return $::drive_cache($master)
  }
  set file [fast_liberty $master]
  set resistance 0.0
  if {$file ne ""} {
    set text [liberty_cell $file $master]
    foreach edge {cell_rise cell_fall} {
      set at [string first "$edge (" $text]
      if {$at < 0} {
        continue
      }
      lassign [table_row [string range $text $at [expr {$at + 2000}]] 10] loads delays
      set light {}
      foreach load $loads delay $delays {
        if {$load <= 6.0 || [llength $light] < 4} {
          lappend light $load $delay
        }
      }
      lassign [lrange $light 0 1] first_load first_delay
      lassign [lrange $light end-1 end] last_load last_delay
      set slope [expr {($last_delay - $first_delay) / ($last_load - $first_load)}]
      set resistance [expr {max($resistance, $slope)}]
    }
  }
  set ::drive_cache($master) $resistance
  return $resistance
}

# Load a checkpoint and its constraints with the clock propagated
proc load_timed {stage} {
  global platform_dir
  load_checkpoint $stage
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
}

proc hold_buffer_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Find the clock buffer on a flop's clock pin and the clock gate above it
proc clock_leaf {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    return [list none none]
  }
  set net [$clock_pin getNet]
  set leaf [net_driver $net]
  set gate none
  set driver $leaf
  for {set depth 0} {$driver ne "NULL" && $depth < 32} {incr depth} {
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [$driver getName]
      break
    }
    set input [lindex [input_pins $driver] 0]
    if {$input eq "" || [$input getNet] eq "NULL"} {
      break
    }
    set driver [net_driver [$input getNet]]
  }
  set leaf_name [expr {$leaf eq "NULL" ? "port" : [$leaf getName]}]
  return [list $leaf_name $gate]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Name the kind of a hold check's end pin
proc end_kind {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return port
  }
  set cell [get_name [get_property [get_property $pin instance] liberty_cell]]
  set port [get_name [get_property $pin liberty_port]]
  if {[string match SDF* $cell] || [string match DFF* $cell] || [string match ASYNC* $cell]} {
    return [expr {$port eq "SI" ? "scan" : ($port eq "SE" ? "scan_enable" : "data")}]
  }
  if {[string match fakeram* $cell]} {
    return sram
  }
  if {[string match ICG* $cell]} {
    return gate
  }
  return macro
}

# Describe a hold path: where it crosses the clock tree, and its delays
proc describe_path {path_end} {
  set block [ord::get_db_block]
  set end_pin [get_full_name [[$path_end path] pin]]
  set end_inst [join [lrange [split $end_pin /] 0 end-1] /]
  set points [$path_end points]
  set start_pin [get_full_name [[lindex $points 0] pin]]
  set start_inst [join [lrange [split $start_pin /] 0 end-1] /]
  set capture [ps [$path_end target_clk_arrival]]

  # Launch clock arrival and clock-to-output, where a flop launches
  set launch_db [expr {$start_inst eq "" ? "NULL" : [$block findInst $start_inst]}]
  set launch_leaf port
  set launch_gate none
  set skew -
  set clock_to_output 0.0
  if {$launch_db ne "NULL" && [$launch_db findITerm CLK] ne "NULL"} {
    lassign [clock_leaf $launch_db] launch_leaf launch_gate
    set launch_clock [get_property [get_pins $start_inst/CLK] arrival_min_rise]
    set clock_to_output [expr {[ps [[lindex $points 0] arrival]] - $launch_clock}]
    set skew [format %.2f [expr {$capture - $launch_clock + [ps [$path_end check_crpr]]}]]
  }
  set capture_leaf port
  set capture_gate none
  set end_cell -
  set capture_db [$block findInst $end_inst]
  if {$capture_db ne "NULL"} {
    lassign [clock_leaf $capture_db] capture_leaf capture_gate
    set end_cell [[$capture_db getMaster] getName]
  }

  # Split the data path into wire and cell delay
  set wire 0.0
  set cell 0.0
  set previous ""
  foreach point $points {
    set pin [$point pin]
    set arrival [ps [$point arrival]]
    if {$previous ne ""} {
      lassign $previous previous_pin previous_arrival
      set step [expr {$arrival - $previous_arrival}]
      if {[get_property $previous_pin direction] eq "output"} {
        set wire [expr {$wire + $step}]
      } else {
        set cell [expr {$cell + $step}]
      }
    }
    set previous [list $pin $arrival]
  }

  return [list [end_kind $end_pin] $start_pin $end_pin $launch_gate $launch_leaf \
    $capture_gate $capture_leaf $skew [format %.2f $clock_to_output] \
    [format %.2f $wire] [format %.2f $cell] [format %.2f [ps [$path_end margin]]] \
    [format %.2f [ps [$path_end slack]]] $end_cell]
}

# Count scan hops (flop to flop) by where they cross the clock tree
proc count_hops {label rows} {
  set hops 0
  set across_leaf 0
  set within_leaf 0
  set across_gate 0
  set within_skews {}
  set across_skews {}
  foreach row $rows {
    lassign $row kind start end launch_gate launch_leaf capture_gate capture_leaf skew
    if {$kind ne "scan" || $launch_leaf eq "port"} {
      continue
    }
    incr hops
    if {$launch_leaf eq $capture_leaf} {
      incr within_leaf
      lappend within_skews $skew
    } else {
      incr across_leaf
      lappend across_skews $skew
    }
    if {$launch_gate ne $capture_gate} {
      incr across_gate
    }
  }
  puts "hold diagnosis: $label scan hops $hops, across a leaf $across_leaf,\
    within a leaf $within_leaf, across a gate $across_gate"
  foreach {name skews} [list "within a leaf" $within_skews "across leaves" $across_skews] {
    if {[llength $skews] == 0} {
      continue
    }
    puts [format "hold diagnosis: %s skew %s, median %.2f ps, 95th percentile %.2f ps, max %.2f ps" \
      $label $name [median $skews] [percentile $skews 95] [percentile $skews 100]]
  }
}

# Scan and data ends at the tree stage without hold buffers
if {$analysis eq "scan"} {
  set mode $::env(MODE)
  load_timed 6_cts

  # Remove the tree stage's hold buffers, never with an empty list, which
  # would take out every buffer, the clock tree's too
  set names [hold_buffer_names]
  puts "hold diagnosis: [llength $names] hold buffers in 6_cts"
  if {[llength $names] > 0} {
    remove_buffers [get_cells $names]
  }
  puts "hold diagnosis: [llength [hold_buffer_names]] hold buffers left after removal"
  estimate_parasitics -placement

  # Describe the worst path of every end under the margin
  set paths [find_timing_paths -path_delay min -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $hold_margin]
  puts "hold diagnosis: [llength $paths] ends under $hold_margin ps in $mode mode"
  set rows [lmap path_end $paths {describe_path $path_end}]
  write_table ${design}_${mode}_cts_ends.tsv {kind start end launch_gate launch_leaf
    capture_gate capture_leaf skew_ps clock_to_output_ps wire_ps cell_ps
    hold_time_ps slack_ps end_cell} $rows

  # Count the failing ends by kind
  foreach kind {scan data sram gate scan_enable macro port} {
    set count($kind) 0
  }
  foreach row $rows {
    incr count([lindex $row 0])
  }
  puts "hold diagnosis: $mode ends under the margin by kind:[join [lmap kind [array names count] {format " %s %d" $kind $count($kind)}] {}]"
  count_hops "$mode failing" $rows

  # Write out the worst flop to flop scan hop in full
  foreach row [lsort -real -index 12 $rows] {
    if {[lindex $row 0] eq "scan" && [lindex $row 4] ne "port"} {
      report_checks -path_delay min -to [get_pins [lindex $row 2]] -format full_clock_expanded \
        > $out_dir/${design}_${mode}_worst_hop.rpt
      break
    }
  }

  # Describe every scan hop, for the skew inside a leaf and the flop figures
  set scan_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [$inst findITerm SI] ne "NULL"} {
      lappend scan_pins [$inst getName]/SI
    }
  }
  set paths [find_timing_paths -path_delay min -to [get_pins $scan_pins] \
    -group_path_count 1000000 -endpoint_path_count 1]
  set all_rows [lmap path_end $paths {describe_path $path_end}]
  write_table ${design}_${mode}_cts_scan_hops.tsv {kind start end launch_gate launch_leaf
    capture_gate capture_leaf skew_ps clock_to_output_ps wire_ps cell_ps
    hold_time_ps slack_ps end_cell} $all_rows
  count_hops "$mode all" $all_rows

  # Give the flop figures that decide a hop, by scan flop size
  foreach row $all_rows {
    lassign $row kind start end launch_gate launch_leaf capture_gate capture_leaf \
      skew clock_to_output wire cell hold_time slack end_cell
    if {$kind eq "scan" && $launch_leaf ne "port"} {
      lappend hold_times($end_cell) $hold_time
      set launch_cell [[[ord::get_db_block] findInst [join [lrange [split $start /] 0 end-1] /]] getMaster]
      lappend clock_times([$launch_cell getName]) $clock_to_output
    }
  }
  foreach end_cell [lsort [array names hold_times]] {
    puts [format "hold diagnosis: %s %s SI hold median %.2f ps, range %.2f to %.2f ps, over %d hops" \
      $mode $end_cell [median $hold_times($end_cell)] [percentile $hold_times($end_cell) 0] \
      [percentile $hold_times($end_cell) 100] [llength $hold_times($end_cell)]]
  }
  foreach launch_cell [lsort [array names clock_times]] {
    puts [format "hold diagnosis: %s %s clock to output median %.2f ps, range %.2f to %.2f ps, over %d hops" \
      $mode $launch_cell [median $clock_times($launch_cell)] [percentile $clock_times($launch_cell) 0] \
      [percentile $clock_times($launch_cell) 100] [llength $clock_times($launch_cell)]]
  }
}

# Hold buffer names of a checkpoint, read from its DEF
proc def_hold_buffers {stage} {
  set handle [open $::results/$stage.def]
  set names {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*- (hold[0-9]+) } $line -> name]} {
      lappend names $name
    }
  }
  close $handle
  return $names
}

# Follow a hold buffer's output through further hold buffers to the pins
# that it pads
proc padded_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set load [$sink getInst]
      if {[regexp {^hold[0-9]+$} [$load getName]]} {
        lappend pins {*}[padded_pins $load]
      } else {
        lappend pins [$load getName]/[[$sink getMTerm] getName]
      }
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      lappend pins [$bterm getName]
    }
  }
  return $pins
}

# Read the coupling and the total capacitance of every net in a SPEF, in
# fF. Each coupling capacitor is listed under both of its nets.
proc spef_capacitance {file} {
  set handle [open $file]
  set in_map 0
  set in_cap 0
  set net ""
  while {[gets $handle line] >= 0} {
    if {[string match "\*NAME_MAP*" $line]} {
      set in_map 1
      continue
    }
    if {$in_map} {
      if {[regexp {^(\*[0-9]+) (\S+)} $line -> index name]} {
        set map($index) [string map {\\ ""} $name]
        continue
      }
      if {[string match "\*PORTS*" $line] || [string match "\*D_NET*" $line]} {
        set in_map 0
      }
    }
    if {[regexp {^\*D_NET (\S+) (\S+)} $line -> token total]} {
      set net [expr {[info exists map($token)] ? $map($token) : [string map {\\ ""} $token]}]
      set ::coupling($net) 0.0
      set ::net_capacitance($net) [expr {$total * 1000.0}]
      set in_cap 0
    } elseif {[string match "\*CAP*" $line]} {
      set in_cap 1
    } elseif {[string match "\*RES*" $line] || [string match "\*END*" $line]} {
      set in_cap 0
    } elseif {$in_cap && [llength $line] == 4} {
      set ::coupling($net) [expr {$::coupling($net) + [lindex $line 3] * 1000.0}]
    }
  }
  close $handle
}

proc pin_instance {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  return [get_name [get_property $pin instance]]
}

# Ends that the routing stages padded, priced at the final database
if {$analysis eq "padding"} {
  load_timed final
  read_spef $results/final.spef
  spef_capacitance $results/final.spef
  set block [ord::get_db_block]

  # Name each hold buffer by the stage that added it
  foreach name [def_hold_buffers 6_cts] {
    set stage_of($name) 6_cts
  }
  set stages {7_groute 8_droute 9_eco}
  foreach stage $stages {
    set added($stage) {}
    foreach name [def_hold_buffers $stage] {
      if {![info exists stage_of($name)]} {
        lappend added($stage) $name
        set stage_of($name) $stage
        set pad_buffer($name) 1
      }
    }
    puts "hold diagnosis: $stage added [llength $added($stage)] hold buffers"
  }

  # Find the end pins behind each stage's buffers, once each, first stage first
  set rows {}
  set seen {}
  set unpriced {}
  foreach stage $stages {
    set ends {}
    foreach name $added($stage) {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        lappend ends {*}[padded_pins $inst]
      }
    }
    set ends [lsort -unique $ends]
    puts "hold diagnosis: $stage pads [llength $ends] end pins"
    foreach end_pin $ends {
      if {[dict exists $seen $end_pin]} {
        continue
      }
      dict set seen $end_pin 1
      set pin [get_pins -quiet $end_pin]
      if {$pin eq ""} {
        continue
      }
      set path_end [lindex [find_timing_paths -path_delay min -to $pin \
        -group_path_count 1 -endpoint_path_count 1] 0]
      if {$path_end eq ""} {
        continue
      }

      # Price the coupling on every net of the path, the end pin's own net
      # apart, and take out the delay of the routing stages' buffers
      set path_delta 0.0
      set path_coupling 0.0
      set path_bound 0.0
      set pad_delay 0.0
      set in_pad 0
      set previous_arrival 0.0
      foreach point [$path_end points] {
        set point_pin [$point pin]
        set arrival [ps [$point arrival]]
        if {$in_pad} {
          set pad_delay [expr {$pad_delay + $arrival - $previous_arrival}]
        }
        set in_pad [info exists pad_buffer([pin_instance $point_pin])]
        set previous_arrival $arrival
        if {[get_property $point_pin direction] ne "output"} {
          continue
        }
        set net_name [string map {\\ ""} [get_full_name [get_nets -of_objects $point_pin]]]
        set master [expr {[get_property $point_pin is_port] ? "port" :
          [get_name [get_property [get_property $point_pin instance] liberty_cell]]}]
        set resistance [drive_resistance $master]
        if {$resistance == 0.0} {
          lappend unpriced $master
        }
        set cc [expr {[info exists coupling($net_name)] ? $coupling($net_name) : 0.0}]
        set total [expr {[info exists net_capacitance($net_name)] ? $net_capacitance($net_name) : 0.0}]
        set end_delta [expr {$resistance * $cc}]
        set end_coupling $cc
        set end_driver $master
        set path_delta [expr {$path_delta + $end_delta}]
        set path_coupling [expr {$path_coupling + $cc}]
        set path_bound [expr {$path_bound + $resistance * $total}]
      }
      set slack [ps [$path_end slack]]
      lappend rows [list $stage $end_pin [end_kind $end_pin] [format %.2f $slack] \
        [format %.2f [expr {$slack - $pad_delay}]] $end_driver \
        [format %.3f $end_coupling] [format %.2f $end_delta] \
        [format %.3f $path_coupling] [format %.2f $path_delta] [format %.2f $path_bound]]
    }
  }
  write_table ${design}_padded_ends.tsv {stage end kind final_slack_ps
    slack_without_pads_ps end_driver end_coupling_ff end_delta_ps
    path_coupling_ff path_delta_ps path_bound_ps} $rows
  if {[llength $unpriced] > 0} {
    puts "hold diagnosis: drivers without a cell table, priced at 0: [lsort -unique $unpriced]"
  }

  # Give the spread of each figure
  foreach {column label} {3 "final hold slack (ps)" 4 "slack without the pads (ps)"
    6 "coupling on the end net (fF)" 7 "coupling loss on the end net (ps)"
    8 "coupling on the path (fF)" 9 "coupling loss on the path (ps)"
    10 "loss if all path wire coupled (ps)"} {
    set values [lmap row $rows {lindex $row $column}]
    puts [format "hold diagnosis: %-36s median %7.3f  95th %7.3f  max %7.3f  over %d ends" \
      $label [median $values] [percentile $values 95] [percentile $values 100] [llength $values]]
  }
  set coupled [llength [lmap row $rows {expr {[lindex $row 8] > 0 ? 1 : [continue]}}]]
  puts "hold diagnosis: $coupled of [llength $rows] padded paths carry any coupling"
}

# The kit's buffers as hold delay cells: area and leakage at TT, delay at
# FF into 1.44 fF at 10 ps input slew
if {$analysis eq "cells"} {
  set rows {}
  foreach base {HB1xp67 HB2xp67 HB3xp67 HB4xp67 BUFx2 BUFx3 BUFx4 BUFx4f} {
    foreach vt {R L SL} {
      set cell ${base}_ASAP7_75t_$vt
      set family [dict get {R RVT L LVT SL SLVT} $vt]
      set typical [lindex [glob $lib_dir/asap7sc7p5t_INVBUF_${family}_TT_nldm_*.lib.gz] 0]
      set fast [lindex [glob $lib_dir/asap7sc7p5t_INVBUF_${family}_FF_nldm_*.lib.gz] 0]
      set text [liberty_cell $typical $cell]
      regexp {area : ([0-9.]+)} $text -> area
      regexp {leakage_power \(\) \{\s*value : ([0-9.]+);\s*related_pg_pin : VDD;} $text -> leakage
      set text [liberty_cell $fast $cell]
      set delays {}
      foreach edge {cell_rise cell_fall} {
        set at [string first "$edge (" $text]
        lassign [table_row [string range $text $at [expr {$at + 2000}]] 10] loads values
        lappend delays [at_load $loads $values 1.44]
      }
      lappend rows [list $cell $area [format %.1f $leakage] \
        [format %.1f [lindex $delays 0]] [format %.1f [lindex $delays 1]] \
        [format %.2f [drive_resistance $cell]]]
    }
  }
  write_table hold_cells.tsv {cell area_um2 leakage_tt_pw rise_ff_ps fall_ff_ps drive_kohm} $rows
  foreach row $rows {
    puts "hold diagnosis: [join $row { }]"
  }
}
