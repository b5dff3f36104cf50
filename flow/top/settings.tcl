# Top layout settings

# floorplan
set aspect_ratio 2.0
set core_margin 1.08
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25.0
set lane_master runoff_lane
set lane_channel 12.0
set west_strip 40.0
set strip_density_limit 0.70
set sram_master fakeram_256x64
set sram_pin_channel 15.12
set macro_halo 2.0
set lane_halo 1.0
set pin_layer_horizontal M4
set pin_layer_vertical M5
set west_pins {img_* prm_* rst_n}
set east_pins {rat_*}
set south_pins {test_mode scan_en scan_in* scan_out* mbist_*}
set lane_scan_span 12.0

# scan
set scan_enable_port scan_en
set scan_chains 4
set scan_first_port 16
set scan_band 5.4
set scan_end_reach 20.0
array set scan_pin_buffers {in BUFx4_ASAP7_75t_SL out BUFx8_ASAP7_75t_SL}
set scan_pin_buffer_offset 1.0
set sync_first_stage {*sync*stage1*}

# power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.256 pitch 10.8 offset 2.0}
set m8_strap {width 2.0 spacing 1.0 pitch 6.0 offset 0.0}
set m9_strap {width 2.0 spacing 1.0 pitch 6.0 offset 0.0}
set bump_pitch 50.0
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# placement
set static_test_ports {test_mode scan_en}
set async_inputs {rst_n mbist_start}
set synchronizer_fence {10.0 4.32}
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.60
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set port_skew_limit 30
set setup_margin 25
set hold_margin 3
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# routing
set droute_iterations 64
set leakage_setup_margin 30

# post-route ECO: what counts as a miss on the extracted routes; a miss
# starts a repair of the whole level, which mends hold to hold_margin
set eco_setup_margin 0
set eco_hold_margin 0

# The top's port budgets count from the mean clock arrival of its own
# registers; timed flat with the lanes' registers that mean lies up to
# 16.5 ps later at SS, so a port path short of 20 ps here may miss there.
# A hold cell on a path short of this margin is swapped for a faster one
# where its hold slack allows (common/eco.tcl).
set eco_hold_cell_margin 20

# functional ECO: the margins that the repair of the patch keeps
set function_eco_setup_margin 10
set function_eco_hold_margin 3

# fill and stream
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set gds_allow_empty {^fakeram_256x64$}
