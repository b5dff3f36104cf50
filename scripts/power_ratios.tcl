# Power of the bench runs at the typical corner

# Read the typical cells, the SRAM and the netlists
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design runoff
read_sdc constraints/runoff_func.sdc

# Read the parasitics of both levels where the layout gives them
if {$::env(LANE_SPEF) ne ""} {
  foreach lane {0 1 2 3} {
    read_spef -path u_lane$lane $::env(LANE_SPEF)
  }
}
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
}
report_parasitic_annotation

# Report each run's activity, with the SRAM macros apart
foreach {run activity} $::env(ACTIVITY_FILES) {
  puts "power_ratios: $run activity from $activity"
  read_saif -scope runoff_tb/dut $activity

  # Require the activity of nearly every pin, as the sign-off's own power check does
  with_output_to_variable annotation {report_activity_annotation}
  if {![regexp {saif +(\d+)} $annotation -> annotated] || ![regexp {unannotated +(\d+)} $annotation -> missing]} {
    error "the activity annotation of $run could not be read"
  }
  set share [expr {100.0 * $annotated / ($annotated + $missing)}]
  puts [format "power_ratios: %s activity on %d of %d pins (%.1f%%)" $run $annotated [expr {$annotated + $missing}] $share]
  if {$share < 95.0} {
    error "$run annotates only [format %.1f $share]% of the pins"
  }

  with_output_to_variable table {report_power -digits 5}
  puts $table
  set groups {}
  foreach line [split $table "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total) +\S+ +\S+ +\S+ +(\S+)} $line -> group watts]} {
      dict set groups $group $watts
    }
  }
  if {[dict size $groups] != 6} {
    error "report_power of $run could not be read"
  }
  set cells [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
  puts [format "power_ratios: %s cells_mw %.3f macro_mw %.3f total_mw %.3f" $run [expr {$cells * 1e3}] \
    [expr {[dict get $groups Macro] * 1e3}] [expr {[dict get $groups Total] * 1e3}]]
}
