# Layout session setup

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set design $::env(DESIGN)
if {$design eq "runoff"} {
  set level top
} else {
  set level lane
}

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set results $::env(RESULTS)
if {[info exists ::env(REPORTS)]} {
  set reports $::env(REPORTS)
} else {
  set reports $results/reports
}
file mkdir $results $reports

# Pin the thread count, since the machine is shared
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
} else {
  set_thread_count 4
}

source $flow_dir/$level/settings.tcl

# Read the technology, cells, SRAM and, at the top, the lane abstract
proc read_physical {} {
  global platform_dir level
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram_256x64.lef
  if {$level eq "top"} {
    read_lef $::env(LANE_LEF)
  }
}

# Read one corner, slow (SS) unless CORNER names typical (TT) or fast (FF).
# A session that writes a lane view holds that corner alone, because with
# several loaded the view takes the slow delays. The repair stages hold the
# slow and the fast corner, named in CORNERS, for setup and hold.
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
} else {
  set corner slow
}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
} else {
  set corners [list $corner]
}

proc read_libraries {} {
  global platform_dir level corners
  set lib_dir $platform_dir/lib/NLDM
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach name $corners {
    set code [dict get {slow SS typical TT fast FF} $name]
    set option [expr {[llength $corners] > 1 ? [list -corner $name] : {}}]
    foreach vt {LVT RVT SLVT} {
      read_liberty {*}$option $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
      read_liberty {*}$option $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
      read_liberty {*}$option $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
      read_liberty {*}$option $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
      read_liberty {*}$option $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    }
    read_liberty {*}$option $lib_dir/fakeram_256x64.lib

    # Take the lane view of the same corner as the slow one named in LANE_LIB
    if {$level eq "top" && [info exists ::env(LANE_LIB)]} {
      set lane_lib [string map [list _slow.lib _${name}.lib] $::env(LANE_LIB)]
      if {[file exists $lane_lib]} {
        read_liberty {*}$option $lane_lib
      } else {
        puts "no lane timing view $lane_lib: the lanes are not timed"
      }
    }
  }
}

# Stages from which a checkpoint holds a clock tree and detailed routes
set tree_stage 6
set droute_stage 8

# Annotate parasitics for timing a checkpoint: estimates from the placement
# up to global routing, extraction once the detailed routes exist. The
# extraction reaches the timer only through a SPEF, which is read for each
# corner, since a single read leaves the fast corner's hold a few
# picoseconds off. Without extract, the SPEF of the last extraction is read
# again, as after new constraints on an unchanged database.
#
# The routes are extracted in the open layout tool from the checkpoint's
# DEF, with the same rules, because this tool's own extraction gives M6 and
# M7 some 8% less capacitance and M2 some 24% more: the top's register mean,
# from which the port budgets count, then came out 22 ps earlier than at
# sign-off.
proc time_checkpoint {stage_number {spef ""} {extract 1}} {
  global droute_stage corners results
  if {$stage_number < $droute_stage} {
    estimate_parasitics -placement
    return
  }
  if {$spef eq ""} {
    set spef $results/extracted.spef
  }
  if {$extract} {
    set def [file rootname $spef]_extract.def
    write_def $def
    exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef openroad -no_splash -exit -threads 1 \
      $::flow_dir/common/extract.tcl >& [file rootname $spef].log
    file delete $def
  }
  if {[llength $corners] > 1} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

# Repair slew, load and fanout, and buffer the ports if asked, with the
# static test pins freed. Their case analysis would make both steps pass
# the pins and their nets by, while sign-off holds every port and net to
# its limits in each mode. The clock tree moves the clock gates, so the
# test enable net to them is repaired again after it.
proc repair_design_with_test_pins {{buffer 0}} {
  global static_test_ports
  unset_case_analysis [get_ports $static_test_ports]
  if {$buffer} {
    buffer_ports
    protect_port_buffers
  }
  repair_design
  foreach port $static_test_ports {
    set_case_analysis 0 [get_ports $port]
  }
}

# Keep the buffer at each port: setup repair at 909 ps took some out, and
# sign-off wants a buffer between every switching port and its logic. The
# port's own net is kept from repair, while the buffer may still be sized.
proc protect_port_buffers {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      $net setDoNotTouch 1
    }
  }
}

# Repair hold with the delay cells freed for it alone. One delay cell gives
# a hop the tens of picoseconds that would otherwise take a string of
# buffers, at a fraction of their leakage, while setup repair and the other
# steps never pick these slow cells.
# The setup margin holds for the repair too: a delay cell is slow at the SS
# corner, and would otherwise eat the margin on a port path.
set repair_hold_options {}
proc repair_hold {hold_margin setup_margin} {
  global hold_cells dont_use repair_hold_options
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$repair_hold_options
  set_dont_use $dont_use
}

proc load_checkpoint {name} {
  read_db $::results/$name.odb
  read_libraries
}

proc save_checkpoint {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
  puts "checkpoint $name written to $::results"
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dict_options {settings} {
  set options {}
  dict for {key value} $settings {
    lappend options -$key $value
  }
  return $options
}

# Take the layout tool's own settings, if the build names them
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
