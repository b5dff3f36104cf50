# Top power grid

source [file join [file dirname [info script]] .. common setup.tcl]

load_checkpoint 3_tapcell

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 are a dense mesh of 2 um straps, the widest that the rules
# allow, VDD and VSS alternating every 3 um, with a pair centred on the
# block like the bump array. The bumps alternate VDD and VSS along both axes
# of one 50 um array, so a rail's nearest bump can be 50 um away along a
# strap: a sparse mesh under the bump columns and rows alone dropped 9 to
# 10% once the lanes' current came through it.
proc pair_offset {centre start pitch strap} {
  set width [dict get $strap width]
  set spacing [dict get $strap spacing]
  set low [expr {$centre - $spacing / 2.0 - $width}]
  set offset [expr {fmod($low - $start, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  return $offset
}
set centre_x [expr {[microns [$die xMax]] / 2.0}]
set centre_y [expr {[microns [$die yMax]] / 2.0}]
dict set m9_strap offset [pair_offset $centre_x [microns [$core xMin]] [dict get $m9_strap pitch] $m9_strap]
dict set m8_strap offset [pair_offset $centre_y [microns [$core yMin]] [dict get $m8_strap pitch] $m8_strap]

# Build the grid of the strips and channels: rails on M1 and M2, straps on
# M7 that also cross every lane, and the M8 and M9 mesh under the bumps.
# M8 and M9 carry no signals at the top.
# M5 and M6 carry no straps here, so the lanes' M6 bands stay open for the
# west-east buses.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M7 {*}[dict_options $m7_strap]
add_pdn_stripe -grid top -layer M8 {*}[dict_options $m8_strap]
add_pdn_stripe -grid top -layer M9 {*}[dict_options $m9_strap]
add_pdn_connect -grid top -layers {M1 M2}
# The stacked vias from the rails to the M7 straps end in V6 arrays under the
# 0.544 um straps, whose default cut pitch breaks the V6 spacing (45 nm)
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}

# Space the M8 to M9 cuts wider than the default array, which breaks the
# rules for those vias
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Land the M7 straps on the lanes' M6 supply pins, again with wider cuts
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $lane_master \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# Join the SRAMs' M4 supply pins to the M7 straps that cross them, with the
# same V6 cut pitch
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

save_checkpoint 4_pdn
