// Stage 7 result and flag port registers
module vfma_result_stage #(
  parameter int LANES = 14
) (
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                scan_en,

  input  logic                s6_valid,
  input  logic [LANES-1:0]    s6_lane_enable,
  input  logic [1:0]          s6_format,
  input  logic [LANES*64-1:0] tile_result,
  input  logic [LANES*20-1:0] tile_flags,

  output logic                res_valid,
  output logic [LANES*64-1:0] res_data,
  output logic [LANES*20-1:0] res_flags
);

  logic       s7_valid;
  logic [3:0] slot_enable;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
    end
  end

  // Flag slots in use by format
  assign slot_enable[0] = 1'b1;
  assign slot_enable[1] = |s6_format;
  assign slot_enable[2] = s6_format[1];
  assign slot_enable[3] = s6_format[1];

  // The rank is clocked on every valid operation, masked lanes included.
  // Disabled lanes and unused flag slots load zeros, because a lane-gated
  // register would show the previous operation's values.
  for (genvar l = 0; l < LANES; l++) begin : lane
    logic        gated_clock;
    logic [63:0] s7_result;
    logic [19:0] s7_flags;

    vfma_clock_gate u_gate (
      .clock       (core_clk),
      .enable      (s6_valid),
      .scan_enable (scan_en),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      s7_result <= tile_result[64*l +: 64] & {64{s6_lane_enable[l]}};
      for (int e = 0; e < 4; e++) begin
        s7_flags[5*e +: 5] <= tile_flags[20*l+5*e +: 5] & {5{s6_lane_enable[l] & slot_enable[e]}};
      end
    end

    assign res_data[64*l +: 64] = s7_result;
    assign res_flags[20*l +: 20] = s7_flags;
  end

  assign res_valid = s7_valid;

endmodule
