# Top level, release 1.1: release 1.0's top unchanged, with the 1.1 tiles
include = ["signoff/gpp_top.limits.toml", "signoff/gpp_top.common.toml"]
design = "build/eco1/gpp_top.json"
patience = 4

[files]
synth = "build/flow_top/synth/gpp_top.v"
def = "build/eco1/flow_top/final.def"
gds = "build/eco1/flow_top/final.gds"

[[macro]]
name = "gpp_tile"
lef = "build/eco1/flow_tile/views/gpp_tile.lef"
gds = "build/eco1/flow_tile/final.gds"
lib = { slow = "build/eco1/flow_tile/views/gpp_tile_ss.lib", typical = "build/eco1/flow_tile/views/gpp_tile_tt.lib", fast = "build/eco1/flow_tile/views/gpp_tile_ff.lib" }

# Nothing of the top's own logic or layout may change
[frozen]
start = "build/flow_top/final.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "release 1.1 changes the inside of the tile alone, and its abstract is 1.0's"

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

[[goal]]
figure = "nets_rerouted"
max = 0
