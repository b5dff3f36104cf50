# Top abstract for hand-off

source [file join [file dirname [info script]] .. common setup.tcl]

load_checkpoint final

# The block's outline, pins and the metal it uses, each layer blocked over
# the whole block, as a parent level places it
set lef $results/$design.lef
write_abstract_lef -bloat_occupied_layers $lef
puts "abstract written to $lef"
