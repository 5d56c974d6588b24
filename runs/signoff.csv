name,figure,value
gondel_map,bench_cycles,10833
gondel_map,bench_lane_bits_per_cycle,176
gondel_map,cell_area_um2,2585.68
gondel_map,core_area_um2,49952.5
gondel_map,die_area_um2,51153.3
gondel_map,excepted_endpoints,2957
gondel_map,exceptions,11
gondel_map,hold_slack_ns,0.011388
gondel_map,max_delays_ns,11
gondel_map,period_ns,1
gondel_map,power_mw,87.6591
gondel_map,setup_slack_ns,0.046062
gondel_map,synth_cells,9290
gondel_map,timed_endpoints,15058
gondel_map,wire_length_um,172864
gondel_map_1100,bench_cycles,10833
gondel_map_1100,bench_lane_bits_per_cycle,176
gondel_map_1100,cell_area_um2,2553.54
gondel_map_1100,core_area_um2,49952.5
gondel_map_1100,die_area_um2,51153.3
gondel_map_1100,excepted_endpoints,2957
gondel_map_1100,exceptions,11
gondel_map_1100,hold_slack_ns,0.012242
gondel_map_1100,max_delays_ns,10.909
gondel_map_1100,period_ns,0.909
gondel_map_1100,power_mw,96.1756
gondel_map_1100,setup_slack_ns,0.034227
gondel_map_1100,synth_cells,9320
gondel_map_1100,timed_endpoints,15058
gondel_map_1100,wire_length_um,175607
gondel_map_rev2,bench_cycles,10833
gondel_map_rev2,bench_lane_bits_per_cycle,176
gondel_map_rev2,cell_area_um2,2585.68
gondel_map_rev2,core_area_um2,49952.5
gondel_map_rev2,die_area_um2,51153.3
gondel_map_rev2,excepted_endpoints,2957
gondel_map_rev2,exceptions,11
gondel_map_rev2,hold_slack_ns,0.011402
gondel_map_rev2,max_delays_ns,11
gondel_map_rev2,period_ns,1
gondel_map_rev2,power_mw,87.6592
gondel_map_rev2,setup_slack_ns,0.046069
gondel_map_rev2,synth_cells,9244
gondel_map_rev2,timed_endpoints,15058
gondel_map_rev2,wire_length_um,172964
map_lane,bench_cycles,10833
map_lane,bench_lane_bits_per_cycle,176
map_lane,cell_area_um2,2070.62
map_lane,core_area_um2,9177.7
map_lane,die_area_um2,9599.01
map_lane,excepted_endpoints,8
map_lane,exceptions,5
map_lane,hold_slack_ns,0.008259
map_lane,period_ns,1
map_lane,power_mw,18.8614
map_lane,setup_slack_ns,0.140555
map_lane,synth_cells,9498
map_lane,timed_endpoints,12998
map_lane,wire_length_um,111948
map_lane_1100,bench_cycles,10833
map_lane_1100,bench_lane_bits_per_cycle,176
map_lane_1100,cell_area_um2,2115.15
map_lane_1100,core_area_um2,9177.7
map_lane_1100,die_area_um2,9599.01
map_lane_1100,excepted_endpoints,8
map_lane_1100,exceptions,5
map_lane_1100,hold_slack_ns,0.012639
map_lane_1100,period_ns,0.909
map_lane_1100,power_mw,20.8455
map_lane_1100,setup_slack_ns,0.001451
map_lane_1100,synth_cells,9558
map_lane_1100,timed_endpoints,12998
map_lane_1100,wire_length_um,115475
