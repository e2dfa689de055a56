name,figure,value
mbf_cluster,bench_cycles_per_sample,8
mbf_cluster,bench_max_lane_latency_cycles,6.979
mbf_cluster,cell_area_um2,224360
mbf_cluster,core_area_um2,4.15832e+06
mbf_cluster,die_area_um2,4.28958e+06
mbf_cluster,excepted_endpoints,12
mbf_cluster,exceptions,8
mbf_cluster,hold_slack_ns,0.150236
mbf_cluster,max_delays_ns,5
mbf_cluster,period_ns,8.68
mbf_cluster,power_mw,78.0603
mbf_cluster,setup_slack_ns,1.14851
mbf_cluster,synth_cells,3440
mbf_cluster,timed_endpoints,8870
mbf_cluster,wire_length_um,1.51156e+06
mbf_cluster_eco,bench_cycles_per_sample,8
mbf_cluster_eco,bench_max_lane_latency_cycles,6.979
mbf_cluster_eco,cell_area_um2,224360
mbf_cluster_eco,core_area_um2,4.15832e+06
mbf_cluster_eco,die_area_um2,4.28958e+06
mbf_cluster_eco,excepted_endpoints,12
mbf_cluster_eco,exceptions,8
mbf_cluster_eco,hold_slack_ns,0.148138
mbf_cluster_eco,max_delays_ns,5
mbf_cluster_eco,period_ns,8.68
mbf_cluster_eco,power_mw,78.0944
mbf_cluster_eco,setup_slack_ns,1.12991
mbf_cluster_eco,synth_cells,3439
mbf_cluster_eco,timed_endpoints,8878
mbf_cluster_eco,wire_length_um,1.51754e+06
mbf_cluster_eco_128,bench_cycles_per_sample,8
mbf_cluster_eco_128,bench_max_lane_latency_cycles,6.98
mbf_cluster_eco_128,cell_area_um2,224360
mbf_cluster_eco_128,core_area_um2,4.15832e+06
mbf_cluster_eco_128,die_area_um2,4.28958e+06
mbf_cluster_eco_128,excepted_endpoints,12
mbf_cluster_eco_128,exceptions,8
mbf_cluster_eco_128,hold_slack_ns,0.148138
mbf_cluster_eco_128,max_delays_ns,5
mbf_cluster_eco_128,period_ns,7.8125
mbf_cluster_eco_128,power_mw,86.7626
mbf_cluster_eco_128,setup_slack_ns,0.262408
mbf_cluster_eco_128,synth_cells,3439
mbf_cluster_eco_128,timed_endpoints,8878
mbf_cluster_eco_128,wire_length_um,1.51754e+06
mbf_tile,bench_cycles_per_sample,8
mbf_tile,bench_max_lane_latency_cycles,6.979
mbf_tile,cell_area_um2,315958
mbf_tile,core_area_um2,559155
mbf_tile,die_area_um2,577353
mbf_tile,excepted_endpoints,104
mbf_tile,exceptions,16
mbf_tile,hold_slack_ns,0.05804
mbf_tile,max_delays_ns,10.5
mbf_tile,period_ns,8.68
mbf_tile,power_mw,17.024
mbf_tile,setup_slack_ns,0.051971
mbf_tile,synth_cells,12502
mbf_tile,timed_endpoints,17395
mbf_tile,wire_length_um,697932
mbf_tile_128,bench_cycles_per_sample,8
mbf_tile_128,bench_max_lane_latency_cycles,6.98
mbf_tile_128,cell_area_um2,315958
mbf_tile_128,core_area_um2,559155
mbf_tile_128,die_area_um2,577353
mbf_tile_128,excepted_endpoints,104
mbf_tile_128,exceptions,16
mbf_tile_128,hold_slack_ns,0.05804
mbf_tile_128,max_delays_ns,10.5
mbf_tile_128,period_ns,7.8125
mbf_tile_128,power_mw,18.9137
mbf_tile_128,setup_slack_ns,0.051971
mbf_tile_128,synth_cells,12502
mbf_tile_128,timed_endpoints,17395
mbf_tile_128,wire_length_um,697932
