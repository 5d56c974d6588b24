name,figure,value
gondel_map,bench_cycles,10833
gondel_map,bench_lane_bits_per_cycle,176
gondel_map,cell_area_um2,2551.4
gondel_map,core_area_um2,49952.5
gondel_map,die_area_um2,51153.3
gondel_map,excepted_endpoints,2917
gondel_map,exceptions,10
gondel_map,hold_slack_ns,0.009397
gondel_map,max_delays_ns,11
gondel_map,period_ns,1
gondel_map,power_mw,87.5531
gondel_map,setup_slack_ns,0.04433
gondel_map,synth_cells,9290
gondel_map,timed_endpoints,15130
gondel_map,wire_length_um,173363
gondel_map_rev2,bench_cycles,10833
gondel_map_rev2,bench_lane_bits_per_cycle,176
gondel_map_rev2,cell_area_um2,2551.4
gondel_map_rev2,core_area_um2,49952.5
gondel_map_rev2,die_area_um2,51153.3
gondel_map_rev2,excepted_endpoints,2917
gondel_map_rev2,exceptions,10
gondel_map_rev2,hold_slack_ns,0.009397
gondel_map_rev2,max_delays_ns,11
gondel_map_rev2,period_ns,1
gondel_map_rev2,power_mw,87.5531
gondel_map_rev2,setup_slack_ns,0.044316
gondel_map_rev2,synth_cells,9244
gondel_map_rev2,timed_endpoints,15130
gondel_map_rev2,wire_length_um,173468
map_lane,bench_cycles,10833
map_lane,bench_lane_bits_per_cycle,176
map_lane,cell_area_um2,2075.87
map_lane,core_area_um2,9177.7
map_lane,die_area_um2,9599.01
map_lane,excepted_endpoints,0
map_lane,exceptions,4
map_lane,hold_slack_ns,0.008949
map_lane,period_ns,1
map_lane,power_mw,18.8921
map_lane,setup_slack_ns,0.140406
map_lane,synth_cells,9498
map_lane,timed_endpoints,13006
map_lane,wire_length_um,112005
