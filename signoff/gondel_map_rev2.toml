include = "signoff/gondel_map.common.toml"
design = "build/gondel_map_rev2/design.json"

# Revision 2 is the patched copy of the sources (make rev2-sources), its synthesis, and the
# routed base layout changed in metal alone by eco/rev2/gondel_map.txt (make rev2).
[files]
synth = "build/gondel_map_rev2/synth/synth.v"
def = "build/gondel_map/rev2/final.def"
gds = "build/gondel_map/rev2/final.gds"

[frozen]
start = "build/gondel_map/final/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a functional change made in metal alone: spare cells already laid take on the new logic through new wires and vias on the top's routing layers (M2 to M7, with the vias down to M1 pins), so every cell keeps its master and place, fill and clock tree included, the base layers stay as drawn, ports, pins and outline are untouched and the layers above stay as they were; the netlist changes by design, so it is judged by equivalence with the synthesized revision and not kept"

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
