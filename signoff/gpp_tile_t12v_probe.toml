# Hardened tile, release 3.1, measured at one instance of the 12-tile top's bench (-D tile=N), to
# find its busiest instance. Only its power item is run.
include = ["signoff/gpp_tile.limits.toml", "signoff/gpp_tile.grade1050.toml", "signoff/gpp_tile.common.toml"]
design = "build/t12v/probe/tile_$tile/gpp_tile.json"

[vars]
tile = "0"

[files]
synth = "build/t12v/flow_tile/synth/gpp_tile.v"
def = "build/t12v/flow_tile/final.def"
gds = "build/t12v/flow_tile/final.gds"

# The memories of the top's bench
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]
