# Bodhran-GPP top, release 1.3 (area recovery): the specification's limits for the top level
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x256 = 4.0
fakeram_256x128 = 2.5
fakeram7_256x32 = 1.0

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

[[timing.port]]
name = "src_*"
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "pred_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[goal]]
figure = "bench_cycles_per_ctu"
max = 8192

# Area recovery: 6% under the die of 1.0, from two rows of eight 1.3 tiles, channels, keep-out gap,
# U-turn strip and the top column
[[goal]]
figure = "die_area_um2"
max = 131600

# Power recovery: the top bench's workload at TT, each tile at its run in the top's bench
[[goal]]
figure = "power_mw"
max = 122
