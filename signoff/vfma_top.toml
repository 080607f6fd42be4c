# Control top vfma_top over its lane tiles
include = "signoff/vfma_top.limits.toml"
design = "designs/vfma_top.json"
patience = 4

[files]
synth = "build/flow/top/results/asap7/vfma_top/base/1_2_yosys.v"
odb = "build/flow/top/results/asap7/vfma_top/base/6_final.odb"
gds = "build/flow/top/results/asap7/vfma_top/base/6_final.gds"

[[macro]]
name = "vfma_tile"
lef = "build/flow/tile/results/asap7/vfma_tile/base/vfma_tile.lef"
gds = "build/flow/tile/results/asap7/vfma_tile/base/6_final.gds"
lib = { slow = "build/flow/tile/views/vfma_tile_ss.lib", typical = "build/flow/tile/views/vfma_tile_tt.lib", fast = "build/flow/tile/views/vfma_tile_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/vfma_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vfma_top.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains stitched after placement"
