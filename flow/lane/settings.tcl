# Lane layout settings

# floorplan
set utilization 0.53
set aspect_ratio 1.5
set core_margin 1.08
set lane_core {190.62 126.36}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25.0
set sram_master fakeram_256x64
set sram_pin_channel 15.12
set macro_halo 2.0
set strap_clearance 0.3
set pin_layer_horizontal M4
set pin_layer_vertical M5
set south_pins {clk test_mode scan_en scan_in* scan_out*}
set band_layer M6
set band_share [expr {1.0 / 3.0}]

# scan
set scan_enable_port scan_en
set scan_chains 4
set scan_first_port 0

# power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# placement
set static_test_ports {test_mode scan_en}
set async_inputs {}
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.60
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set scan_band 5.4
set scan_end_reach 80.0
set sync_first_stage {*sync*stage1*}

# clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set port_skew_limit 30
set setup_margin 25
set hold_margin 3
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# routing
set droute_iterations 64
set leakage_setup_margin 40

# post-route ECO: what counts as a miss on the extracted routes; a miss
# starts a repair of the whole level, which mends hold to hold_margin
set eco_setup_margin 0
set eco_hold_margin 0
set eco_hold_cell_margin 0

# fill and stream
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set gds_allow_empty {^fakeram_256x64$}
