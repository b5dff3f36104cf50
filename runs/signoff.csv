name,figure,value
runoff,bench_cycles,44638
runoff,bench_idle_end_ns,17250
runoff,bench_idle_start_ns,12250
runoff,bench_view_cycles,8243
runoff,cell_area_um2,4122.57
runoff,core_area_um2,145508
runoff,die_area_um2,147262
runoff,excepted_endpoints,28
runoff,exceptions,8
runoff,hold_slack_ns,0.008607
runoff,max_delays_ns,1
runoff,period_ns,1
runoff,power_mw,97.2557
runoff,setup_slack_ns,0.02223
runoff,synth_cells,16651
runoff,timed_endpoints,25732
runoff,wire_length_um,299981
runoff_lane,bench_cycles,44638
runoff_lane,bench_idle_end_ns,17250
runoff_lane,bench_idle_start_ns,12250
runoff_lane,bench_view_cycles,8243
runoff_lane,cell_area_um2,4851.7
runoff_lane,core_area_um2,24086.7
runoff_lane,die_area_um2,24776.1
runoff_lane,excepted_endpoints,0
runoff_lane,exceptions,4
runoff_lane,hold_slack_ns,0.008562
runoff_lane,period_ns,1
runoff_lane,power_mw,20.8134
runoff_lane,setup_slack_ns,0.03718
runoff_lane,synth_cells,24523
runoff_lane,timed_endpoints,26276
runoff_lane,wire_length_um,209847
