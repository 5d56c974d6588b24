name,figure,value
gondel_map,bench_cycles,10833
gondel_map,bench_lane_bits_per_cycle,176
gondel_map,cell_area_um2,2737.35
gondel_map,core_area_um2,49885.5
gondel_map,die_area_um2,51078.4
gondel_map,excepted_endpoints,3254
gondel_map,exceptions,10
gondel_map,hold_slack_ns,0.008207
gondel_map,max_delays_ns,11
gondel_map,period_ns,1
gondel_map,power_mw,125.734
gondel_map,setup_slack_ns,0.054745
gondel_map,synth_cells,9288
gondel_map,timed_endpoints,15134
gondel_map,wire_length_um,181204
map_lane,bench_cycles,10833
map_lane,bench_lane_bits_per_cycle,176
map_lane,cell_area_um2,2027.86
map_lane,core_area_um2,9170.7
map_lane,die_area_um2,9592.47
map_lane,excepted_endpoints,0
map_lane,exceptions,4
map_lane,hold_slack_ns,0.007768
map_lane,period_ns,1
map_lane,power_mw,28.2016
map_lane,setup_slack_ns,0.119867
map_lane,synth_cells,9498
map_lane,timed_endpoints,13006
map_lane,wire_length_um,111048
