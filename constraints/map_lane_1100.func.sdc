# map_lane_1100 in functional mode: the base's constraints at the grade's clock period and
# port budgets
source [file join [file dirname [info script]] map_lane_1100.sdc]
source [file join [file dirname [info script]] map_lane.func.sdc]
