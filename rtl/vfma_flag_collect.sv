// Per-lane flag window over the last two core cycles, read by the register bank
module vfma_flag_collect #(
  parameter int LANES = 14
) (
  input  logic                core_clk,

  input  logic                s7_valid,
  input  logic [LANES*20-1:0] s7_flags,

  output logic [LANES*5-1:0]  flag_window
);

  logic [LANES*5-1:0] s7_lane_flags;
  logic [LANES*5-1:0] s8_lane_flags;

  // Lane flags on the ports this cycle
  for (genvar l = 0; l < LANES; l++) begin : lane
    assign s7_lane_flags[5*l +: 5] = {5{s7_valid}} & (s7_flags[20*l +: 5] | s7_flags[20*l+5 +: 5] | s7_flags[20*l+10 +: 5] | s7_flags[20*l+15 +: 5]);
  end

  // No core reset here, so flags delivered just before a core reset still
  // reach the bank. The valid chain clears the window after two cycles.
  always_ff @(posedge core_clk) begin
    s8_lane_flags <= s7_lane_flags;
  end

  // Every axi_clk edge falls on every second core edge, so a window of two
  // core cycles hands each delivered result to the bank exactly once.
  assign flag_window = s7_lane_flags | s8_lane_flags;

endmodule
