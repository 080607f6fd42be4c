# Control top vfma_top over its lane tiles
include = ["signoff/vfma_top.limits.toml", "signoff/vfma_top_feed.toml", "signoff/vfma_top_design.toml"]

# The flow's results; -D top_results=... judges a kept run's databases.
[vars]
top_results = "build/flow/top/results/asap7/vfma_top"

[files]
synth = "$top_results/base/1_2_yosys.v"
odb = "$top_results/eco/6_final.odb"
gds = "$top_results/eco/6_final.gds"
