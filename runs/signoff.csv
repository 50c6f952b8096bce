name,figure,value
dpp_shaper,cell_area_um2,102659
dpp_shaper,core_area_um2,250387
dpp_shaper,die_area_um2,265889
dpp_shaper,excepted_endpoints,0
dpp_shaper,exceptions,2
dpp_shaper,hold_slack_ns,0.133676
dpp_shaper,period_ns,8.5106
dpp_shaper,power_mw,8.11978
dpp_shaper,setup_slack_ns,0.51896
dpp_shaper,synth_cells,5290
dpp_shaper,timed_endpoints,4732
dpp_shaper,wire_length_um,236161
dpp_shaper_133,cell_area_um2,102996
dpp_shaper_133,core_area_um2,250387
dpp_shaper_133,die_area_um2,265889
dpp_shaper_133,excepted_endpoints,0
dpp_shaper_133,exceptions,2
dpp_shaper_133,hold_slack_ns,0.124124
dpp_shaper_133,period_ns,7.5
dpp_shaper_133,power_mw,9.21229
dpp_shaper_133,setup_slack_ns,0.053435
dpp_shaper_133,synth_cells,5369
dpp_shaper_133,timed_endpoints,4732
dpp_shaper_133,wire_length_um,232435
iwana_dpp,bench_lane_cycles,1046
iwana_dpp,bench_workload_from_ns,366678
iwana_dpp,bench_workload_to_ns,910288
iwana_dpp,cell_area_um2,993471
iwana_dpp,core_area_um2,3.74562e+06
iwana_dpp,die_area_um2,7.92986e+06
iwana_dpp,excepted_endpoints,1344
iwana_dpp,exceptions,25
iwana_dpp,hold_slack_ns,0.060929
iwana_dpp,max_delays_ns,8
iwana_dpp,period_ns,8.5106
iwana_dpp,power_mw,61.3819
iwana_dpp,setup_slack_ns,0.212017
iwana_dpp,synth_cells,42136
iwana_dpp,timed_endpoints,58325
iwana_dpp,wire_length_um,3.20594e+06
iwana_dpp-eco1,bench_lane_cycles,1046
iwana_dpp-eco1,bench_workload_from_ns,366678
iwana_dpp-eco1,bench_workload_to_ns,910288
iwana_dpp-eco1,cell_area_um2,992301
iwana_dpp-eco1,core_area_um2,3.74562e+06
iwana_dpp-eco1,die_area_um2,7.92986e+06
iwana_dpp-eco1,excepted_endpoints,1240
iwana_dpp-eco1,exceptions,25
iwana_dpp-eco1,hold_slack_ns,0.062615
iwana_dpp-eco1,max_delays_ns,8
iwana_dpp-eco1,period_ns,8.5106
iwana_dpp-eco1,power_mw,61.5344
iwana_dpp-eco1,setup_slack_ns,0.331968
iwana_dpp-eco1,synth_cells,42207
iwana_dpp-eco1,timed_endpoints,58391
iwana_dpp-eco1,wire_length_um,3.20322e+06
iwana_dpp2,bench_event_cycles,2111
iwana_dpp2,bench_event_period,2131
iwana_dpp2,bench_lane_cycles,1046
iwana_dpp2,bench_workload_from_ns,366678
iwana_dpp2,bench_workload_to_ns,910288
iwana_dpp2,cell_area_um2,1.22164e+06
iwana_dpp2,core_area_um2,4.74055e+06
iwana_dpp2,die_area_um2,9.35136e+06
iwana_dpp2,event_rate_per_s,55138.4
iwana_dpp2,excepted_endpoints,1524
iwana_dpp2,exceptions,25
iwana_dpp2,hold_slack_ns,0.016927
iwana_dpp2,max_delays_ns,8
iwana_dpp2,period_ns,8.5106
iwana_dpp2,power_mw,71.3978
iwana_dpp2,setup_slack_ns,0.734384
iwana_dpp2,synth_cells,55830
iwana_dpp2,timed_endpoints,67742
iwana_dpp2,wire_length_um,3.98652e+06
iwana_dpp2_133,bench_event_cycles,2110
iwana_dpp2_133,bench_event_period,2131
iwana_dpp2_133,bench_lane_cycles,1046
iwana_dpp2_133,bench_workload_from_ns,366678
iwana_dpp2_133,bench_workload_to_ns,910288
iwana_dpp2_133,cell_area_um2,1.21942e+06
iwana_dpp2_133,core_area_um2,4.74055e+06
iwana_dpp2_133,die_area_um2,9.35136e+06
iwana_dpp2_133,event_rate_per_s,62568.4
iwana_dpp2_133,excepted_endpoints,1522
iwana_dpp2_133,exceptions,25
iwana_dpp2_133,hold_slack_ns,0.059286
iwana_dpp2_133,max_delays_ns,7
iwana_dpp2_133,period_ns,7.5
iwana_dpp2_133,power_mw,77.0713
iwana_dpp2_133,setup_slack_ns,0.133808
iwana_dpp2_133,synth_cells,55554
iwana_dpp2_133,timed_endpoints,67741
iwana_dpp2_133,wire_length_um,4.02523e+06
