name,figure,value
runoff,bench_cycles,44638
runoff,bench_idle_end_ns,17250
runoff,bench_idle_start_ns,12250
runoff,bench_view_cycles,8243
runoff,cell_area_um2,3819
runoff,core_area_um2,145508
runoff,die_area_um2,147262
runoff,excepted_endpoints,28
runoff,exceptions,8
runoff,hold_slack_ns,0.005445
runoff,max_delays_ns,1
runoff,period_ns,1
runoff,power_mw,96.1962
runoff,setup_slack_ns,0.007294
runoff,synth_cells,16631
runoff,timed_endpoints,25732
runoff,wire_length_um,292253
runoff_lane,bench_cycles,44638
runoff_lane,bench_idle_end_ns,17250
runoff_lane,bench_idle_start_ns,12250
runoff_lane,bench_view_cycles,8243
runoff_lane,cell_area_um2,4652.22
runoff_lane,core_area_um2,24086.7
runoff_lane,die_area_um2,24776.1
runoff_lane,excepted_endpoints,0
runoff_lane,exceptions,4
runoff_lane,hold_slack_ns,0.003226
runoff_lane,period_ns,1
runoff_lane,power_mw,20.6349
runoff_lane,setup_slack_ns,0.044589
runoff_lane,synth_cells,24523
runoff_lane,timed_endpoints,26276
runoff_lane,wire_length_um,212710
