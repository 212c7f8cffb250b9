name,figure,value
hyrrokkin_mc,bench_lanes,2
hyrrokkin_mc,bench_pixels_per_clock,2
hyrrokkin_mc,cell_area_um2,7969.49
hyrrokkin_mc,core_area_um2,26552.8
hyrrokkin_mc,die_area_um2,28017.8
hyrrokkin_mc,excepted_endpoints,340
hyrrokkin_mc,exceptions,16
hyrrokkin_mc,full_rate_share,1
hyrrokkin_mc,hold_slack_ns,0.008621
hyrrokkin_mc,max_delays_ns,0.84175
hyrrokkin_mc,period_ns,0.84175
hyrrokkin_mc,power_mw,143.29
hyrrokkin_mc,setup_slack_ns,0.035605
hyrrokkin_mc,synth_cells,51737
hyrrokkin_mc,timed_endpoints,35162
hyrrokkin_mc,wire_length_um,384312
hyrrokkin_mc_eco,bench_lanes,2
hyrrokkin_mc_eco,bench_pixels_per_clock,2
hyrrokkin_mc_eco,cell_area_um2,7969.6
hyrrokkin_mc_eco,core_area_um2,26552.8
hyrrokkin_mc_eco,die_area_um2,28017.8
hyrrokkin_mc_eco,eco_touched_pct,0.0144256
hyrrokkin_mc_eco,excepted_endpoints,340
hyrrokkin_mc_eco,exceptions,16
hyrrokkin_mc_eco,full_rate_share,1
hyrrokkin_mc_eco,hold_slack_ns,0.0086
hyrrokkin_mc_eco,max_delays_ns,0.80939
hyrrokkin_mc_eco,period_ns,0.80939
hyrrokkin_mc_eco,power_mw,146.989
hyrrokkin_mc_eco,setup_slack_ns,0.007614
hyrrokkin_mc_eco,synth_cells,51737
hyrrokkin_mc_eco,timed_endpoints,35162
hyrrokkin_mc_eco,wire_length_um,384309
