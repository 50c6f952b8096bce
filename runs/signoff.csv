name,figure,value
dpp_shaper,bench_lane_cycles,1046
dpp_shaper,bench_workload_from_ns,366678
dpp_shaper,bench_workload_to_ns,910288
dpp_shaper,cell_area_um2,102608
dpp_shaper,core_area_um2,250387
dpp_shaper,die_area_um2,265889
dpp_shaper,excepted_endpoints,0
dpp_shaper,exceptions,2
dpp_shaper,hold_slack_ns,0.133114
dpp_shaper,period_ns,8.5106
dpp_shaper,power_mw,4.12996
dpp_shaper,setup_slack_ns,0.430282
dpp_shaper,synth_cells,5290
dpp_shaper,timed_endpoints,4732
dpp_shaper,wire_length_um,234137
