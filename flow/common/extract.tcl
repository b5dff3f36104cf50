# Extraction of a routed checkpoint

# Runs in openroad on the checkpoint's DEF, with the kit's rules and via
# resistances, and writes one SPEF for every corner.
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
if {$::env(DESIGN) eq "runoff"} {
  read_lef $::env(LANE_LEF)
}
read_def $::env(EXTRACT_DEF)

# Take the kit's via resistances, then extract. A Liberty file sets the
# units in which the kit states them.
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extracted $::env(EXTRACT_DEF) into $::env(EXTRACT_SPEF)"
