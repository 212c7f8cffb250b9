name,figure,value
hyrrokkin_mc,bench_lanes,2
hyrrokkin_mc,bench_pixels_per_clock,2
hyrrokkin_mc,cell_area_um2,8272.36
hyrrokkin_mc,core_area_um2,26552.8
hyrrokkin_mc,die_area_um2,28017.8
hyrrokkin_mc,excepted_endpoints,340
hyrrokkin_mc,exceptions,16
hyrrokkin_mc,full_rate_share,1
hyrrokkin_mc,hold_slack_ns,-0.009083
hyrrokkin_mc,max_delays_ns,0.84175
hyrrokkin_mc,period_ns,0.84175
hyrrokkin_mc,setup_slack_ns,0.030435
hyrrokkin_mc,synth_cells,51737
hyrrokkin_mc,timed_endpoints,35044
hyrrokkin_mc,wire_length_um,389070
