# Hardened tile: modes, port budgets and inserted scan, the same in every release

[[mode]]
name = "func"
sdc = ["constraints/gpp_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gpp_tile.sdc"]

# Chain hop budgets, derived in the specification's neighbour-hop section
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
