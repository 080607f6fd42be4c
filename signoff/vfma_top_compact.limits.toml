# Sancerre-VFMA block in the compact outline, the control top over its lane tiles
kind = "block"
kit = "asap7"

# planned 13,000 cells of the top's own, held at twice that
cells = 26000

# core clock and AXI clock, edge-aligned at 2:1
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axi_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# operands from the abutting register file
[[timing.port]]
name = "operand_*"
modes = ["func"]
input_ns = [0.0, 0.377]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# decoded operation from issue, across the core
[[timing.port]]
name = "op_*"
modes = ["func"]
input_ns = [0.0, 0.519]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# core reset comes with the decoded operation
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.519]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# results and flags into the bypass network
[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.472]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# AXI4-Lite on axi_clk
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.755]
output_ns = [0.0, 0.755]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "axi_rst_n"
modes = ["func"]
input_ns = [0.0, 0.755]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# scan ports and clocks in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# every port in scan shift, tester timing at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# 2% of the 3% per rail, the tile keeps 1%
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# one vector operation per cycle, sustained
[[goal]]
figure = "bench_ops_per_cycle"
min = 1.0

# fixed latency, port registers included
[[goal]]
figure = "bench_latency_cycles"
min = 8
max = 8

# compact outline: a tenth less than the released block's 136,387 um2, about 2.5:1
[[goal]]
figure = "die_area_um2"
max = 122000
