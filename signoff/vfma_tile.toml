# Lane tile vfma_tile
include = ["signoff/vfma_tile.limits.toml", "signoff/vfma_tile_feed.toml"]
design = "designs/vfma_tile.json"

[files]
synth = "build/flow/tile/results/asap7/vfma_tile/base/1_2_yosys.v"
odb = "build/flow/tile/results/asap7/vfma_tile/base/6_final.odb"
gds = "build/flow/tile/results/asap7/vfma_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vfma_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vfma_tile.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains stitched after placement"
