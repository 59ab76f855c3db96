# Top level with 16 hardened tiles and ten memory macros, release 1.3: release 1.2's function laid
# out afresh on the smaller die derived from the 1.3 tile
include = ["signoff/gpp_top_ar.limits.toml", "signoff/gpp_top.grade1050.toml", "signoff/gpp_top.common.toml",
    "signoff/gpp_top_ar.bumps.toml"]
design = "build/ar/gpp_top.json"
patience = 4

[files]
synth = "build/ar/flow_top/synth/gpp_top.v"
def = "build/ar/flow_top/final.def"
gds = "build/ar/flow_top/final.gds"

[[macro]]
name = "gpp_tile"
lef = "build/ar/flow_tile/views/gpp_tile.lef"
gds = "build/ar/flow_tile/final.gds"
lib = { slow = "build/ar/flow_tile/views/gpp_tile_ss.lib", typical = "build/ar/flow_tile/views/gpp_tile_tt.lib", fast = "build/ar/flow_tile/views/gpp_tile_ff.lib" }
report = "build/signoff/gpp_tile_ar/report.json"
