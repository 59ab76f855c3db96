# Bodhran-GPP tile, release 1.3 (area recovery): the specification's limits for the hardened tile
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.030]

# Area recovery: 8% under the outline of 1.0, about 1.6 tall to 1 wide
[[goal]]
figure = "die_area_um2"
max = 4430

# Power recovery: the tile where it stands in the 16-tile top's bench, busiest instance, at TT
[[goal]]
figure = "power_mw"
max = 2.90
