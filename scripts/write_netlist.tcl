# Netlist of a layout checkpoint

read_db $::env(ODB)
write_verilog $::env(NETLIST_OUT)
puts "netlist written to $::env(NETLIST_OUT)"
