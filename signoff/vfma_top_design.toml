# The control top's design, modes and listed exceptions, for the released top and its ECOs
design = "designs/vfma_top.json"
patience = 4

# The two clocks are edge-aligned at 2:1 from one source and timed together.
related_clocks = [["core_clk", "axi_clk"]]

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

[[crossing]]
scheme = "static"
from = ["lane[*].u_tile.out_flags[3]", "lane[*].u_tile.out_flags[8]", "lane[*].u_tile.out_flags[13]", "lane[*].u_tile.out_flags[18]"]
to = ["u_result_stage.lane[*].s7_flags[3]", "u_result_stage.lane[*].s7_flags[8]", "u_result_stage.lane[*].s7_flags[13]", "u_result_stage.lane[*].s7_flags[18]"]
reason = "the tile ties each element's divide-by-zero flag (bits 3, 8, 13 and 18 of its flags, which stage 7 keeps in order) low, since a fused multiply-add never raises it, so those outputs have no clock and never change; the other 16 bits of each lane are core_clk data"

[[allow]]
what = "constant_output"
names = [
  "s_axi_bresp[0]", "s_axi_rresp[0]",
  "s_axi_rdata[14]", "s_axi_rdata[15]", "s_axi_rdata[16]", "s_axi_rdata[17]", "s_axi_rdata[18]",
  "s_axi_rdata[19]", "s_axi_rdata[20]", "s_axi_rdata[21]", "s_axi_rdata[22]", "s_axi_rdata[23]",
  "s_axi_rdata[24]", "s_axi_rdata[25]", "s_axi_rdata[26]", "s_axi_rdata[27]", "s_axi_rdata[28]",
  "s_axi_rdata[29]", "s_axi_rdata[30]", "s_axi_rdata[31]"
]
reason = "the bank answers only OKAY or SLVERR, reads at most 16 bits, and no register sets bits 14 and 15 (LANE_DISABLE has 14 bits, LANE_FLAGS 5, UNIT_CONFIG holds 8 and 14)"

[[allow]]
what = "unread_input"
names = [
  "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]",
  "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]",
  "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
  "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]",
  "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"
]
reason = "the registers are word-aligned and take at most 14 bits of write data (LANE_DISABLE), so the byte address bits, the upper strobes and the upper write data bits select nothing"
