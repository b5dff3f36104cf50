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

# Read the slow corner
proc read_libraries {} {
  global platform_dir level
  set lib_dir $platform_dir/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeram_256x64.lib
  if {$level eq "top" && [info exists ::env(LANE_LIB)] && [file exists $::env(LANE_LIB)]} {
    read_liberty $::env(LANE_LIB)
  }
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
