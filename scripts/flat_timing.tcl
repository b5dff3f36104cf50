# Flat timing across the hierarchy

# One corner and one mode a session, as sign-off times them:
#   CORNER=slow MODE=func sta -no_splash -exit scripts/flat_timing.tcl
# Netlists and parasitics default to the final views of both levels.

set root [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set corner [setting CORNER slow]
set mode [setting MODE func]
set top_netlist [setting TOP_NETLIST $root/build/runoff/final.v]
set lane_netlist [setting LANE_NETLIST $root/build/runoff_lane/final.v]
set top_spef [setting TOP_SPEF $root/build/runoff/final.spef]
set lane_spef [setting LANE_SPEF $root/build/runoff_lane/final.spef]
set out [setting FLAT_OUT $root/build/flat_timing]
file mkdir $out
if {[info exists ::env(PLATFORM_DIR)]} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
} else {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
}
foreach path [list $top_netlist $lane_netlist $top_spef $lane_spef] {
  if {![file exists $path]} {
    puts "flat timing: missing $path"
    exit 1
  }
}

# Read the cells of the session's corner
set code [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib

# Link the top with the lane's netlist in place of its timing view
puts "flat timing: $mode mode at the $corner corner"
read_verilog $lane_netlist
read_verilog $top_netlist
link_design runoff
set lanes [get_cells -filter "ref_name == runoff_lane" *]
puts "flat timing: [llength $lanes] lane instances, [llength [get_cells -hierarchical *]] instances in all"

# Annotate each level's extracted wires, the lane's once for every copy
read_spef $top_spef
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $lane_spef
}

# Read the mode's constraints on the propagated tree
set ::clock_tree_built 1
read_sdc $root/constraints/runoff_$mode.sdc
set_propagated_clock [all_clocks]
report_parasitic_annotation

# Report the worst paths and the totals
set stem $out/${mode}_$corner
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $stem.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $stem.hold.rpt
set lines {}
lappend lines [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
lappend lines [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
lappend lines [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
lappend lines [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
set handle [open $stem.rpt w]
puts $handle [join $lines \n]
close $handle
puts "flat timing: $mode $corner [join $lines {, }]"
