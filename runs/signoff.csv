name,figure,value
mbf_tile,bench_cycles_per_sample,8
mbf_tile,bench_max_lane_latency_cycles,5.979
mbf_tile,cell_area_um2,328160
mbf_tile,core_area_um2,559155
mbf_tile,die_area_um2,577353
mbf_tile,excepted_endpoints,82
mbf_tile,exceptions,16
mbf_tile,hold_slack_ns,0.05677
mbf_tile,max_delays_ns,10.5
mbf_tile,period_ns,8.68
mbf_tile,power_mw,25.1496
mbf_tile,setup_slack_ns,0.055455
mbf_tile,synth_cells,13639
mbf_tile,timed_endpoints,17269
mbf_tile,wire_length_um,682921
