include = "signoff/gondel_map.toml"

# The change is made by flow/eco_metal.tcl on the routed layout of release 1.1, which is the
# start unless -D eco_start names another folder of build/gondel_map.
[vars]
eco_start = "final"

[frozen]
start = "build/gondel_map/$eco_start/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only change: spare cells already laid take on the new function through new wires and vias, which the router draws on the level's own routing layers (M2 to M7, with the vias down to M1 pins), so every cell keeps its master and place, fill included, the base layers stay as drawn, ports, pins and outline are untouched and the layers above stay as they were; only the netlist changes"

# no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
