name,figure,value
mdet,bench_candidates_per_cycle,16
mdet,cell_area_um2,5715.21
mdet,core_area_um2,252041
mdet,die_area_um2,253276
mdet,excepted_endpoints,292
mdet,exceptions,6
mdet,hold_slack_ns,0.005095
mdet,max_delays_ns,1
mdet,period_ns,1.111
mdet,power_mw,338.187
mdet,setup_slack_ns,0.019901
mdet,synth_cells,18523
mdet,timed_endpoints,41794
mdet,wire_length_um,1.48118e+06
mdet_lane,bench_candidates_per_cycle,2
mdet_lane,bench_latency_cycles,17
mdet_lane,cell_area_um2,5247.28
mdet_lane,core_area_um2,24200.5
mdet_lane,die_area_um2,24546.9
mdet_lane,excepted_endpoints,0
mdet_lane,exceptions,2
mdet_lane,hold_slack_ns,0.008622
mdet_lane,period_ns,1.111
mdet_lane,power_mw,38.5528
mdet_lane,setup_slack_ns,0.004128
mdet_lane,synth_cells,34310
mdet_lane,timed_endpoints,19954
mdet_lane,wire_length_um,431748
mdet_lane_b0,bench_candidates_per_cycle,2
mdet_lane_b0,bench_latency_cycles,17
mdet_lane_b0,cell_area_um2,5249.72
mdet_lane_b0,core_area_um2,24200.5
mdet_lane_b0,die_area_um2,24546.9
mdet_lane_b0,excepted_endpoints,0
mdet_lane_b0,exceptions,2
mdet_lane_b0,hold_slack_ns,0.008822
mdet_lane_b0,period_ns,1.0695
mdet_lane_b0,power_mw,39.6661
mdet_lane_b0,setup_slack_ns,0.009071
mdet_lane_b0,synth_cells,34310
mdet_lane_b0,timed_endpoints,19954
mdet_lane_b0,wire_length_um,431670
