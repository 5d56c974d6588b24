include = "signoff/gondel_map.common.toml"
design = "design.json"

[vars]
layout = "final"

[files]
synth = "build/gondel_map/synth/synth.v"
def = "build/gondel_map/$layout/final.def"
gds = "build/gondel_map/$layout/final.gds"
