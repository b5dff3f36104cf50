# Lane power grid

source [file join [file dirname [info script]] .. common setup.tcl]

load_checkpoint 3_tapcell

# Connect every cell, tap and SRAM to the two rails
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard-cell grid. The M6 straps stop at the routing blockages
# of the two bands kept for the top's buses, and the supply pins end on M6,
# where the top's M7 straps land on them.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer M5 {*}[dict_options $m5_strap]
add_pdn_stripe -grid lane -layer M6 {*}[dict_options $m6_strap]
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# Join the SRAMs' M4 supply pins to the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

save_checkpoint 4_pdn
