name,figure,value
gondel_map,bench_cycles,10833
gondel_map,bench_lane_bits_per_cycle,176
gondel_map,cell_area_um2,2286.9
gondel_map,core_area_um2,49952.5
gondel_map,die_area_um2,51153.3
gondel_map,excepted_endpoints,2957
gondel_map,exceptions,11
gondel_map,hold_slack_ns,0.009822
gondel_map,max_delays_ns,11
gondel_map,period_ns,1
gondel_map,power_mw,82.9488
gondel_map,setup_slack_ns,0.04691
gondel_map,synth_cells,9302
gondel_map,timed_endpoints,15058
gondel_map,wire_length_um,174101
gondel_map_1100,bench_cycles,10833
gondel_map_1100,bench_lane_bits_per_cycle,176
gondel_map_1100,cell_area_um2,2522.69
gondel_map_1100,core_area_um2,49952.5
gondel_map_1100,die_area_um2,51153.3
gondel_map_1100,excepted_endpoints,2957
gondel_map_1100,exceptions,11
gondel_map_1100,hold_slack_ns,0.010415
gondel_map_1100,max_delays_ns,10.909
gondel_map_1100,period_ns,0.909
gondel_map_1100,power_mw,96.1402
gondel_map_1100,setup_slack_ns,0.033988
gondel_map_1100,synth_cells,9317
gondel_map_1100,timed_endpoints,15058
gondel_map_1100,wire_length_um,175456
gondel_map_rev2,bench_cycles,10833
gondel_map_rev2,bench_lane_bits_per_cycle,176
gondel_map_rev2,cell_area_um2,2286.9
gondel_map_rev2,core_area_um2,49952.5
gondel_map_rev2,die_area_um2,51153.3
gondel_map_rev2,excepted_endpoints,2957
gondel_map_rev2,exceptions,11
gondel_map_rev2,hold_slack_ns,0.009822
gondel_map_rev2,max_delays_ns,11
gondel_map_rev2,period_ns,1
gondel_map_rev2,power_mw,82.9489
gondel_map_rev2,setup_slack_ns,0.04691
gondel_map_rev2,synth_cells,9272
gondel_map_rev2,timed_endpoints,15058
gondel_map_rev2,wire_length_um,174191
map_lane,bench_cycles,10833
map_lane,bench_lane_bits_per_cycle,176
map_lane,cell_area_um2,2016.97
map_lane,core_area_um2,9177.7
map_lane,die_area_um2,9599.01
map_lane,excepted_endpoints,8
map_lane,exceptions,5
map_lane,hold_slack_ns,0.011679
map_lane,period_ns,1
map_lane,power_mw,18.1285
map_lane,setup_slack_ns,0.030634
map_lane,synth_cells,9297
map_lane,timed_endpoints,12998
map_lane,wire_length_um,110316
map_lane_1100,bench_cycles,10833
map_lane_1100,bench_lane_bits_per_cycle,176
map_lane_1100,cell_area_um2,2110.78
map_lane_1100,core_area_um2,9177.7
map_lane_1100,die_area_um2,9599.01
map_lane_1100,excepted_endpoints,8
map_lane_1100,exceptions,5
map_lane_1100,hold_slack_ns,0.011259
map_lane_1100,period_ns,0.909
map_lane_1100,power_mw,20.7998
map_lane_1100,setup_slack_ns,0.002139
map_lane_1100,synth_cells,9558
map_lane_1100,timed_endpoints,12998
map_lane_1100,wire_length_um,112980
