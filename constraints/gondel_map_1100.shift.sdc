# gondel_map_1100 in shift mode: the base's constraints with the grade's port budgets
source [file join [file dirname [info script]] gondel_map_1100.sdc]
source [file join [file dirname [info script]] gondel_map.shift.sdc]
