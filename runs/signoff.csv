name,figure,value
runoff,bench_cycles,44638
runoff,bench_idle_end_ns,17250
runoff,bench_idle_start_ns,12250
runoff,bench_view_cycles,8243
runoff,cell_area_um2,3837.56
runoff,core_area_um2,145508
runoff,die_area_um2,147262
runoff,excepted_endpoints,28
runoff,exceptions,8
runoff,hold_slack_ns,0.004848
runoff,max_delays_ns,1
runoff,period_ns,1
runoff,power_mw,96.2247
runoff,setup_slack_ns,0.109449
runoff,synth_cells,17137
runoff,timed_endpoints,25794
runoff,wire_length_um,294321
runoff_1p1ghz,bench_cycles,44638
runoff_1p1ghz,bench_idle_end_ns,17250
runoff_1p1ghz,bench_idle_start_ns,12250
runoff_1p1ghz,bench_view_cycles,8243
runoff_1p1ghz,cell_area_um2,3837.56
runoff_1p1ghz,core_area_um2,145508
runoff_1p1ghz,die_area_um2,147262
runoff_1p1ghz,excepted_endpoints,28
runoff_1p1ghz,exceptions,8
runoff_1p1ghz,hold_slack_ns,0.004848
runoff_1p1ghz,max_delays_ns,0.909
runoff_1p1ghz,period_ns,0.909
runoff_1p1ghz,power_mw,105.722
runoff_1p1ghz,setup_slack_ns,0.018449
runoff_1p1ghz,synth_cells,17137
runoff_1p1ghz,timed_endpoints,25794
runoff_1p1ghz,wire_length_um,294321
runoff_lane,bench_cycles,44638
runoff_lane,bench_idle_end_ns,17250
runoff_lane,bench_idle_start_ns,12250
runoff_lane,bench_view_cycles,8243
runoff_lane,cell_area_um2,4707.53
runoff_lane,core_area_um2,24086.7
runoff_lane,die_area_um2,24776.1
runoff_lane,excepted_endpoints,0
runoff_lane,exceptions,4
runoff_lane,hold_slack_ns,0.005214
runoff_lane,period_ns,1
runoff_lane,power_mw,20.7525
runoff_lane,setup_slack_ns,0.099241
runoff_lane,synth_cells,25061
runoff_lane,timed_endpoints,26276
runoff_lane,wire_length_um,217546
runoff_lane_1p1ghz,bench_cycles,44638
runoff_lane_1p1ghz,bench_idle_end_ns,17250
runoff_lane_1p1ghz,bench_idle_start_ns,12250
runoff_lane_1p1ghz,bench_view_cycles,8243
runoff_lane_1p1ghz,cell_area_um2,4707.53
runoff_lane_1p1ghz,core_area_um2,24086.7
runoff_lane_1p1ghz,die_area_um2,24776.1
runoff_lane_1p1ghz,excepted_endpoints,0
runoff_lane_1p1ghz,exceptions,4
runoff_lane_1p1ghz,hold_slack_ns,0.005214
runoff_lane_1p1ghz,period_ns,0.909
runoff_lane_1p1ghz,power_mw,22.7978
runoff_lane_1p1ghz,setup_slack_ns,0.008241
runoff_lane_1p1ghz,synth_cells,25061
runoff_lane_1p1ghz,timed_endpoints,26276
runoff_lane_1p1ghz,wire_length_um,217546
