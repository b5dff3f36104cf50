# Hand-off constraints of one mode

source [file join [file dirname [info script]] .. common setup.tcl]

load_checkpoint final
source $platform_dir/setRC.tcl
read_spef $results/final.spef

# Read the mode's constraints on the extracted tree, so that the budgets that
# count from the mean register arrival come out as plain numbers
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp $::env(SDC_OUT)
puts [format "constraints of %s written to %s, setup slack %.1f ps" \
  [file rootname [file tail $::env(MODE_SDC)]] $::env(SDC_OUT) [sta::worst_slack -max]]
