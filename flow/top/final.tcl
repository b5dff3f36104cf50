# Top fill and final views

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/report.tcl

load_checkpoint 9_eco
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Fill the rows and join the fillers to the rails
filler_placement $filler_masters
global_connect
check_placement -verbose
save_checkpoint final
write_verilog $results/final.v

# Time the extracted layout at both corners, with the constraints read on
# the extracted clock tree, and keep its parasitics and constraints
time_checkpoint $droute_stage $results/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
time_checkpoint $droute_stage $results/final.spef 0
report_stage final
write_sdc $results/final.sdc

# Merge the cells' and the lane's layout into the routed top. The lane's
# abstract is read with the cell LEFs, and its GDS replaces it.
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files $platform_dir/lef/fakeram_256x64.lef [file normalize $::env(LANE_LEF)]
set gds_files {}
foreach vt {R L SL} {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
exec klayout -zz -rd def_file=$results/final.def -rd out_file=$results/final.gds -rd top=$design \
  -rd tech_file=$platform_dir/KLayout/asap7.lyt -rd lef_files=$lef_files -rd gds_files=$gds_files \
  -rd block_gds_files=[file normalize $::env(LANE_GDS)] -rd allow_empty=$gds_allow_empty \
  -r $flow_dir/common/gds_merge.py >@ stdout 2>@ stderr
