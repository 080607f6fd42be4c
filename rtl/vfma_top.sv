// The control top samples each vector operation into the stage 0 port
// registers, hands every lane to its own tile for stages 1 to 6 and registers
// the results again at the stage 7 output ports. A control pipeline beside the
// tiles carries valid, lane enables and format, so that stage 7 can zero masked
// lanes and unused flag slots. Flags of delivered results are ORed into sticky
// per-lane bits of the AXI4-Lite register bank, which also holds LANE_DISABLE.
module vfma_top #(
  parameter int LANES = 14
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  axi_clk,
  input  logic                  axi_rst_n,

  input  logic [LANES*64-1:0]   operand_a,
  input  logic [LANES*64-1:0]   operand_b,
  input  logic [LANES*64-1:0]   operand_c,
  input  logic                  op_valid,
  input  logic [1:0]            op_format,
  input  logic                  op_negate_product,
  input  logic                  op_negate_addend,
  input  logic [1:0]            op_round,
  input  logic [LANES-1:0]      op_lane_mask,

  output logic                  res_valid,
  output logic [LANES*64-1:0]   res_data,
  output logic [LANES*20-1:0]   res_flags,

  input  logic [11:0]           s_axi_awaddr,
  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  input  logic [31:0]           s_axi_wdata,
  input  logic [3:0]            s_axi_wstrb,
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  output logic [1:0]            s_axi_bresp,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  input  logic [11:0]           s_axi_araddr,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  output logic [31:0]           s_axi_rdata,
  output logic [1:0]            s_axi_rresp,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,

  input  logic                  scan_en,
  input  logic [LANES*10+19:0]  scan_in,
  output logic [LANES*10+19:0]  scan_out
);

  logic                s0_valid;
  logic [1:0]          s0_format;
  logic                s0_negate_product;
  logic                s0_negate_addend;
  logic [1:0]          s0_round;
  logic [LANES-1:0]    s0_lane_enable;
  logic                s6_valid;
  logic [LANES-1:0]    s6_lane_enable;
  logic [1:0]          s6_format;
  logic [LANES*64-1:0] tile_result;
  logic [LANES*20-1:0] tile_flags;
  logic [LANES*5-1:0]  flag_window;
  logic [LANES-1:0]    lane_disable;

  // Stage 0 operation
  vfma_decode #(
    .LANES (LANES)
  ) u_decode (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .op_valid          (op_valid),
    .op_format         (op_format),
    .op_negate_product (op_negate_product),
    .op_negate_addend  (op_negate_addend),
    .op_round          (op_round),
    .op_lane_mask      (op_lane_mask),
    .lane_disable      (lane_disable),
    .s0_valid          (s0_valid),
    .s0_format         (s0_format),
    .s0_negate_product (s0_negate_product),
    .s0_negate_addend  (s0_negate_addend),
    .s0_round          (s0_round),
    .s0_lane_enable    (s0_lane_enable)
  );

  // Lane tiles with their stage 0 operands
  // Tile reset
  // A tile's own valid pipeline only opens its clock gates, and the top masks
  // every lane from its own control pipeline, so the tiles take the core reset
  // one cycle late from this register. That keeps the port's 519 ps budget off
  // the 460 um of wire to the far column.
  logic tile_reset_n;

  always_ff @(posedge core_clk) begin
    tile_reset_n <= core_rst_n;
  end

  for (genvar l = 0; l < LANES; l++) begin : lane
    logic        gated_clock;
    logic [63:0] s0_operand_a;
    logic [63:0] s0_operand_b;
    logic [63:0] s0_operand_c;

    // The gate leaves LANE_DISABLE out on purpose. A disable bit that changed
    // at the sampling edge could otherwise keep stale operands in a lane that
    // decode enables.
    vfma_clock_gate u_operand_gate (
      .clock       (core_clk),
      .enable      (op_valid & op_lane_mask[l]),
      .scan_enable (scan_en),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      s0_operand_a <= operand_a[64*l +: 64];
      s0_operand_b <= operand_b[64*l +: 64];
      s0_operand_c <= operand_c[64*l +: 64];
    end

    vfma_tile u_tile (
      .core_clk          (core_clk),
      .core_rst_n        (tile_reset_n),
      .in_valid          (s0_valid & s0_lane_enable[l]),
      .in_format         (s0_format),
      .in_negate_product (s0_negate_product),
      .in_negate_addend  (s0_negate_addend),
      .in_round          (s0_round),
      .in_operand_a      (s0_operand_a),
      .in_operand_b      (s0_operand_b),
      .in_operand_c      (s0_operand_c),
      .out_result        (tile_result[64*l +: 64]),
      .out_flags         (tile_flags[20*l +: 20]),
      .scan_en           (scan_en),
      .scan_in           (scan_in[10*l +: 10]),
      .scan_out          (scan_out[10*l +: 10])
    );
  end

  // Top chains, stitched by the flow
  assign scan_out[LANES*10 +: 20] = '0;

  // Stages 1 to 6
  vfma_control_pipeline #(
    .LANES (LANES)
  ) u_control_pipeline (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .s0_valid       (s0_valid),
    .s0_lane_enable (s0_lane_enable),
    .s0_format      (s0_format),
    .s6_valid       (s6_valid),
    .s6_lane_enable (s6_lane_enable),
    .s6_format      (s6_format)
  );

  // Stage 7 and result ports
  vfma_result_stage #(
    .LANES (LANES)
  ) u_result_stage (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .s6_valid       (s6_valid),
    .s6_lane_enable (s6_lane_enable),
    .s6_format      (s6_format),
    .tile_result    (tile_result),
    .tile_flags     (tile_flags),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_flags      (res_flags)
  );

  // Flags and register bank
  vfma_flag_collect #(
    .LANES (LANES)
  ) u_flag_collect (
    .core_clk    (core_clk),
    .s7_valid    (res_valid),
    .s7_flags    (res_flags),
    .flag_window (flag_window)
  );

  // lane_disable and flag_window cross between axi_clk and core_clk without
  // synchronizers. The clocks are edge-aligned at 1:2, so both paths are timed
  // as one core cycle.
  vfma_register_bank #(
    .LANES (LANES)
  ) u_register_bank (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (scan_en),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .flag_window   (flag_window),
    .lane_disable  (lane_disable)
  );

endmodule
