name,figure,value
hyrrokkin_mc,bench_lanes,2
hyrrokkin_mc,bench_pixels_per_clock,2
hyrrokkin_mc,cell_area_um2,8034.25
hyrrokkin_mc,core_area_um2,26552.8
hyrrokkin_mc,die_area_um2,28017.8
hyrrokkin_mc,excepted_endpoints,340
hyrrokkin_mc,exceptions,16
hyrrokkin_mc,full_rate_share,1
hyrrokkin_mc,hold_slack_ns,0.010029
hyrrokkin_mc,max_delays_ns,0.84175
hyrrokkin_mc,period_ns,0.84175
hyrrokkin_mc,power_mw,144.202
hyrrokkin_mc,setup_slack_ns,0.036377
hyrrokkin_mc,synth_cells,52002
hyrrokkin_mc,timed_endpoints,36298
hyrrokkin_mc,wire_length_um,386365
hyrrokkin_mc_b,bench_lanes,2
hyrrokkin_mc_b,bench_pixels_per_clock,2
hyrrokkin_mc_b,cell_area_um2,8040.11
hyrrokkin_mc_b,core_area_um2,26552.8
hyrrokkin_mc_b,die_area_um2,28017.8
hyrrokkin_mc_b,eco_touched_pct,0.134039
hyrrokkin_mc_b,excepted_endpoints,370
hyrrokkin_mc_b,exceptions,16
hyrrokkin_mc_b,full_rate_share,1
hyrrokkin_mc_b,hold_slack_ns,0.010073
hyrrokkin_mc_b,max_delays_ns,0.84175
hyrrokkin_mc_b,period_ns,0.84175
hyrrokkin_mc_b,power_mw,144.217
hyrrokkin_mc_b,setup_slack_ns,0.036718
hyrrokkin_mc_b,synth_cells,52412
hyrrokkin_mc_b,timed_endpoints,36322
hyrrokkin_mc_b,wire_length_um,387524
hyrrokkin_mc_b_eco,bench_lanes,2
hyrrokkin_mc_b_eco,bench_pixels_per_clock,2
hyrrokkin_mc_b_eco,cell_area_um2,8040.11
hyrrokkin_mc_b_eco,core_area_um2,26552.8
hyrrokkin_mc_b_eco,die_area_um2,28017.8
hyrrokkin_mc_b_eco,eco_touched_pct,0.137661
hyrrokkin_mc_b_eco,excepted_endpoints,370
hyrrokkin_mc_b_eco,exceptions,16
hyrrokkin_mc_b_eco,full_rate_share,1
hyrrokkin_mc_b_eco,hold_slack_ns,0.010074
hyrrokkin_mc_b_eco,max_delays_ns,0.80939
hyrrokkin_mc_b_eco,period_ns,0.80939
hyrrokkin_mc_b_eco,power_mw,147.953
hyrrokkin_mc_b_eco,setup_slack_ns,0.01088
hyrrokkin_mc_b_eco,synth_cells,52412
hyrrokkin_mc_b_eco,timed_endpoints,36322
hyrrokkin_mc_b_eco,wire_length_um,387524
hyrrokkin_mc_c,bench_lanes,2
hyrrokkin_mc_c,bench_pixels_per_clock,2
hyrrokkin_mc_c,cell_area_um2,8039.32
hyrrokkin_mc_c,core_area_um2,21030.9
hyrrokkin_mc_c,die_area_um2,22337.7
hyrrokkin_mc_c,excepted_endpoints,370
hyrrokkin_mc_c,exceptions,16
hyrrokkin_mc_c,full_rate_share,1
hyrrokkin_mc_c,hold_slack_ns,0.007436
hyrrokkin_mc_c,max_delays_ns,0.84175
hyrrokkin_mc_c,period_ns,0.84175
hyrrokkin_mc_c,power_mw,143.7
hyrrokkin_mc_c,setup_slack_ns,0.034214
hyrrokkin_mc_c,synth_cells,52412
hyrrokkin_mc_c,timed_endpoints,36242
hyrrokkin_mc_c,wire_length_um,374801
hyrrokkin_mc_c_eco,bench_lanes,2
hyrrokkin_mc_c_eco,bench_pixels_per_clock,2
hyrrokkin_mc_c_eco,cell_area_um2,8039.53
hyrrokkin_mc_c_eco,core_area_um2,21030.9
hyrrokkin_mc_c_eco,die_area_um2,22337.7
hyrrokkin_mc_c_eco,eco_touched_pct,0.0252963
hyrrokkin_mc_c_eco,excepted_endpoints,370
hyrrokkin_mc_c_eco,exceptions,16
hyrrokkin_mc_c_eco,full_rate_share,1
hyrrokkin_mc_c_eco,hold_slack_ns,0.01016
hyrrokkin_mc_c_eco,max_delays_ns,0.80939
hyrrokkin_mc_c_eco,period_ns,0.80939
hyrrokkin_mc_c_eco,power_mw,147.417
hyrrokkin_mc_c_eco,setup_slack_ns,0.010314
hyrrokkin_mc_c_eco,synth_cells,52412
hyrrokkin_mc_c_eco,timed_endpoints,36242
hyrrokkin_mc_c_eco,wire_length_um,374800
hyrrokkin_mc_eco,bench_lanes,2
hyrrokkin_mc_eco,bench_pixels_per_clock,2
hyrrokkin_mc_eco,cell_area_um2,8034.25
hyrrokkin_mc_eco,core_area_um2,26552.8
hyrrokkin_mc_eco,die_area_um2,28017.8
hyrrokkin_mc_eco,eco_touched_pct,0.00362266
hyrrokkin_mc_eco,excepted_endpoints,340
hyrrokkin_mc_eco,exceptions,16
hyrrokkin_mc_eco,full_rate_share,1
hyrrokkin_mc_eco,hold_slack_ns,0.010057
hyrrokkin_mc_eco,max_delays_ns,0.80939
hyrrokkin_mc_eco,period_ns,0.80939
hyrrokkin_mc_eco,power_mw,147.937
hyrrokkin_mc_eco,setup_slack_ns,0.0109
hyrrokkin_mc_eco,synth_cells,52002
hyrrokkin_mc_eco,timed_endpoints,36298
hyrrokkin_mc_eco,wire_length_um,386364
