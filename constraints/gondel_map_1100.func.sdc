# gondel_map_1100 in functional mode: the base's constraints at the grade's clock periods and
# port budgets
source [file join [file dirname [info script]] gondel_map_1100.sdc]
source [file join [file dirname [info script]] gondel_map.func.sdc]
