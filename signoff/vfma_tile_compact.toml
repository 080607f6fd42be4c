# Lane tile vfma_tile in the compact outline
# The released tile's configuration stays as it was signed off, so its design
# settings are repeated here, with the compact limits, feed points and databases.
include = ["signoff/vfma_tile_compact.limits.toml", "signoff/vfma_tile_compact_feed.toml"]
design = "designs/vfma_tile.json"

[files]
synth = "build/flow/tile_compact/results/asap7/vfma_tile/base/1_2_yosys.v"
odb = "build/flow/tile_compact/results/asap7/vfma_tile/base/6_final.odb"
gds = "build/flow/tile_compact/results/asap7/vfma_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vfma_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vfma_tile.sdc"]

# Tile port budgets, derived from the top's wires in the specification
[[timing.port]]
name = "core_clk"
driver = "BUFx8_ASAP7_75t_SL"
load_ff = 10

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.350]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.350]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains stitched after placement"

[[allow]]
what = "constant_output"
names = ["out_flags[3]", "out_flags[8]", "out_flags[13]", "out_flags[18]"]
reason = "the divide-by-zero flag of each element, which a fused multiply-add never raises"
