# Sancerre-VFMA lane tile in the compact outline, the same partition at a higher utilization
kind = "block"
kit = "asap7"

# planned 28,000 cells, held at twice that
cells = 56000

# core clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# 1% of the 3% per rail, the top keeps 2%
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# compact outline: a tenth less than the released tile's 6,929 um2
[[goal]]
figure = "die_area_um2"
max = 6200
