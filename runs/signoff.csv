name,figure,value
gondel_map,bench_cycles,10825
gondel_map,bench_lane_bits_per_cycle,176
gondel_map,cell_area_um2,2308.74
gondel_map,core_area_um2,49952.5
gondel_map,die_area_um2,51153.3
gondel_map,excepted_endpoints,2959
gondel_map,exceptions,11
gondel_map,hold_slack_ns,0.00511
gondel_map,max_delays_ns,11
gondel_map,period_ns,1
gondel_map,power_mw,82.6906
gondel_map,setup_slack_ns,0.08537
gondel_map,synth_cells,9292
gondel_map,timed_endpoints,15066
gondel_map,wire_length_um,172989
gondel_map_1100,bench_cycles,10825
gondel_map_1100,bench_lane_bits_per_cycle,176
gondel_map_1100,cell_area_um2,2522.51
gondel_map_1100,core_area_um2,49952.5
gondel_map_1100,die_area_um2,51153.3
gondel_map_1100,excepted_endpoints,2959
gondel_map_1100,exceptions,11
gondel_map_1100,hold_slack_ns,0.008285
gondel_map_1100,max_delays_ns,10.909
gondel_map_1100,period_ns,0.909
gondel_map_1100,power_mw,95.4942
gondel_map_1100,setup_slack_ns,0.051755
gondel_map_1100,synth_cells,9298
gondel_map_1100,timed_endpoints,15066
gondel_map_1100,wire_length_um,173527
gondel_map_rev2,bench_cycles,10825
gondel_map_rev2,bench_lane_bits_per_cycle,176
gondel_map_rev2,cell_area_um2,2308.74
gondel_map_rev2,core_area_um2,49952.5
gondel_map_rev2,die_area_um2,51153.3
gondel_map_rev2,excepted_endpoints,2959
gondel_map_rev2,exceptions,11
gondel_map_rev2,hold_slack_ns,0.005097
gondel_map_rev2,max_delays_ns,11
gondel_map_rev2,period_ns,1
gondel_map_rev2,power_mw,82.6907
gondel_map_rev2,setup_slack_ns,0.085367
gondel_map_rev2,synth_cells,9311
gondel_map_rev2,timed_endpoints,15066
gondel_map_rev2,wire_length_um,173076
map_lane,bench_cycles,10825
map_lane,bench_lane_bits_per_cycle,176
map_lane,cell_area_um2,2005.9
map_lane,core_area_um2,9177.7
map_lane,die_area_um2,9599.01
map_lane,excepted_endpoints,8
map_lane,exceptions,5
map_lane,hold_slack_ns,0.011143
map_lane,period_ns,1
map_lane,power_mw,17.9874
map_lane,setup_slack_ns,0.031318
map_lane,synth_cells,9306
map_lane,timed_endpoints,12998
map_lane,wire_length_um,109882
map_lane_1100,bench_cycles,10825
map_lane_1100,bench_lane_bits_per_cycle,176
map_lane_1100,cell_area_um2,2102.98
map_lane_1100,core_area_um2,9177.7
map_lane_1100,die_area_um2,9599.01
map_lane_1100,excepted_endpoints,8
map_lane_1100,exceptions,5
map_lane_1100,hold_slack_ns,0.012327
map_lane_1100,period_ns,0.909
map_lane_1100,power_mw,20.6212
map_lane_1100,setup_slack_ns,0.000122
map_lane_1100,synth_cells,9449
map_lane_1100,timed_endpoints,12998
map_lane_1100,wire_length_um,115254
