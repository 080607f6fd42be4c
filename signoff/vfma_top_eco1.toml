# ECO 1 on release 1.0's routed top: a clock buffer after the clock pad of lane 0's stage 0 operand gate
include = ["signoff/vfma_top.limits.toml", "signoff/vfma_top_feed.toml", "signoff/vfma_top_design.toml"]

[vars]
top_results = "build/flow/top/results/asap7/vfma_top"

[files]
synth = "$top_results/base/1_2_yosys.v"
odb = "$top_results/eco1/6_final.odb"
gds = "$top_results/eco1/6_final.gds"

# Release 1.0's routed top. The router may reroute signal wires on M1 to M7
# around the change, so only the supply layers above them are held.
[frozen]
start = "$top_results/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["eco1_gate_clock_*", "lane[0].u_operand_gate.u_icg"]
reason = "the ECO adds one clock buffer to the tree, between lane 0's stage 0 gate and its clock pad"

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

# one buffer, placed on filler sites, and nothing moved
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The two nets of the change and the scan enable net that the router stopped
# on (DRT-1231), and 150 nets that it routed again on its way through its 45
# standing markers of the released database (run eco-1: 153).
[[goal]]
figure = "nets_rerouted"
max = 160
