# Timing at the SRAM inputs of one level: the worst setup slack at the slow
# corner or hold slack at the fast corner over every SRAM input pin, and the
# full path into one SRAM input with the library setup or hold time.
#
#   LEVEL=lane|top CORNER=slow|fast NETLIST=... SPEF=... SDC=... PERIOD=909 \
#   [LANE_LIB=...(the top's lane timing view at the corner)] [PIN=inst/pin] \
#   OUT=file sta -no_splash -exit scripts/sram_checks.tcl
#
# The corner decides the check: setup at slow, hold at fast. Without PIN the
# path goes to the pin with the worst slack.

proc setting {name {default ""}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "sram checks: $name is not set"
    exit 1
  }
  return $default
}
set level [setting LEVEL]
set corner [setting CORNER]
set netlist [setting NETLIST]
set spef [setting SPEF]
set sdc [setting SDC]
set out [setting OUT]
if {[info exists ::env(PLATFORM_DIR)]} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
} else {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
}
set files [list $netlist $spef $sdc]
if {$level eq "top"} {
  lappend files [setting LANE_LIB]
}
foreach path $files {
  if {![file exists $path]} {
    puts "sram checks: missing $path"
    exit 1
  }
}
if {![dict exists {slow SS fast FF} $corner]} {
  puts "sram checks: corner $corner is neither slow nor fast"
  exit 1
}
set code [dict get {slow SS fast FF} $corner]
set check [dict get {slow setup fast hold} $corner]
set delay [dict get {slow max fast min} $corner]

foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
if {$level eq "top"} {
  read_liberty $::env(LANE_LIB)
}
read_verilog $netlist
link_design [dict get {lane runoff_lane top runoff} $level]
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set srams [get_cells -filter "ref_name == fakeram_256x64" *]
set pins {}
foreach sram $srams {
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend pins $pin
    }
  }
}
if {[llength $pins] == 0} {
  puts "sram checks: no SRAM input pins at this level"
  exit 1
}

# Worst slack over every SRAM input pin
set worst ""
set worst_pin ""
foreach pin $pins {
  set slack [get_property $pin [expr {$check eq "setup" ? "slack_max" : "slack_min"}]]
  if {$slack eq "INF" || $slack eq ""} {
    continue
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_pin [get_full_name $pin]
  }
}
if {$worst eq ""} {
  puts "sram checks: no SRAM input pin is timed"
  exit 1
}
set target [setting PIN $worst_pin]

set handle [open $out w]
puts $handle [format "sram checks: %s %s %s, %d SRAM input pins of %d SRAMs, worst %s slack %s at %s" \
  $level $corner $check [llength $pins] [llength $srams] $check "$worst ps" $worst_pin]
close $handle
report_checks -path_delay $delay -to [get_pins $target] -format full_clock_expanded -digits 2 >> $out
set text [read [set handle [open $out]]]
close $handle
if {![regexp "library $check time" $text]} {
  puts "sram checks: the report has no library $check time line"
  exit 1
}
puts [lindex [split $text \n] 0]
