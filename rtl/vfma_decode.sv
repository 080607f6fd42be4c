// Stage 0 operation registers and lane enable decode
module vfma_decode #(
  parameter int LANES = 14
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  input  logic             op_valid,
  input  logic [1:0]       op_format,
  input  logic             op_negate_product,
  input  logic             op_negate_addend,
  input  logic [1:0]       op_round,
  input  logic [LANES-1:0] op_lane_mask,
  input  logic [LANES-1:0] lane_disable,

  output logic             s0_valid,
  output logic [1:0]       s0_format,
  output logic             s0_negate_product,
  output logic             s0_negate_addend,
  output logic [1:0]       s0_round,
  output logic [LANES-1:0] s0_lane_enable
);

  localparam logic [1:0] FORMAT_RESERVED = 2'd3;

  logic format_supported;
  logic gated_clock;

  // Valid, dropped during core reset
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= op_valid;
    end
  end

  // Operation fields
  vfma_clock_gate u_gate (
    .clock       (core_clk),
    .enable      (op_valid),
    .scan_enable (scan_en),
    .gated_clock (gated_clock)
  );

  assign format_supported = (op_format != FORMAT_RESERVED);

  // LANE_DISABLE is sampled here once per operation, so a later write never
  // reaches an operation in flight.
  always_ff @(posedge gated_clock) begin
    s0_format <= op_format;
    s0_negate_product <= op_negate_product;
    s0_negate_addend <= op_negate_addend;
    s0_round <= op_round;
    s0_lane_enable <= op_lane_mask & ~lane_disable & {LANES{format_supported}};
  end

endmodule
