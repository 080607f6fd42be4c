// Four-state check of vfma_top control outputs around reset (Icarus)
`timescale 1ns/1ps

module vfma_four_state_tb;

  parameter int LANES = 16;
  localparam realtime CORE_HALF_PERIOD = 0.4715;
  localparam int RESET_CYCLES = 4;
  localparam int CHECK_FROM_EDGE = 3;
  localparam int RUN_CYCLES = 24;
  localparam int RESULT_EDGE = 7;
  localparam logic [63:0] ONE = 64'h3FF0_0000_0000_0000;
  localparam logic [LANES-1:0] MASK = {{(LANES-2){1'b1}}, 2'b10};

  logic core_clk;
  logic core_rst_n;
  logic axi_clk;
  logic axi_rst_n;
  logic [LANES*64-1:0] operand_a;
  logic [LANES*64-1:0] operand_b;
  logic [LANES*64-1:0] operand_c;
  logic op_valid;
  logic [1:0] op_format;
  logic op_negate_product;
  logic op_negate_addend;
  logic [1:0] op_round;
  logic [LANES-1:0] op_lane_mask;
  logic res_valid;
  logic [LANES*64-1:0] res_data;
  logic [LANES*20-1:0] res_flags;
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic scan_en;

  vfma_top #(
    .LANES (LANES)
  ) dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .axi_clk           (axi_clk),
    .axi_rst_n         (axi_rst_n),
    .operand_a         (operand_a),
    .operand_b         (operand_b),
    .operand_c         (operand_c),
    .op_valid          (op_valid),
    .op_format         (op_format),
    .op_negate_product (op_negate_product),
    .op_negate_addend  (op_negate_addend),
    .op_round          (op_round),
    .op_lane_mask      (op_lane_mask),
    .res_valid         (res_valid),
    .res_data          (res_data),
    .res_flags         (res_flags),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .scan_en           (scan_en),
    .scan_in           ('0),
    .scan_out          ()
  );

  // Clocks
  // Both edges of axi_clk are set in the same step as a core_clk rise, so the
  // two domains see their edges together, as on the die.
  int core_edges = 0;
  initial begin
    core_clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(CORE_HALF_PERIOD);
      core_clk = 1'b1;
      axi_clk = (core_edges % 2 == 0);
      core_edges = core_edges + 1;
      #(CORE_HALF_PERIOD);
      core_clk = 1'b0;
    end
  end

  // Control outputs watched
  logic [5:0] control;
  assign control = {res_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};

  // Any change between edges is caught as well as the state at each falling edge
  int unknown_events = 0;
  int unknown_cycles = 0;
  realtime first_unknown = 0.0;
  realtime last_unknown = 0.0;
  bit watching = 1'b0;

  always @(control or watching) begin
    if (watching && $isunknown(control)) begin
      if (unknown_events == 0) begin
        first_unknown = $realtime;
      end
      last_unknown = $realtime;
      unknown_events = unknown_events + 1;
    end
  end

  always @(negedge core_clk) begin
    if (watching && $isunknown(control)) begin
      unknown_cycles = unknown_cycles + 1;
      $display("INFO four_state edge %0d {res_valid awready wready bvalid arready rvalid} = %b", core_edges, control);
    end
  end

  always @(posedge core_clk) begin
    if (core_edges == CHECK_FROM_EDGE) begin
      watching <= 1'b1;
    end
  end

  // Masked lanes of the first operation
  // Stage 7 loads seven edges after the stage 0 edge, so the result stands in
  // the eighth cycle after the one that presented the operation.
  int operation_edge = -1;
  int masked_errors = 0;
  int enabled_unknown = 0;
  bit result_seen = 1'b0;

  always @(negedge core_clk) begin
    if (operation_edge >= 0 && core_edges == operation_edge + RESULT_EDGE) begin
      result_seen = (res_valid === 1'b1);
      for (int l = 0; l < LANES; l++) begin
        if (MASK[l]) begin
          if ($isunknown(res_data[64*l +: 64]) || $isunknown(res_flags[20*l +: 20])) begin
            enabled_unknown = enabled_unknown + 1;
          end
        end else if (res_data[64*l +: 64] !== 64'd0 || res_flags[20*l +: 20] !== 20'd0) begin
          masked_errors = masked_errors + 1;
          $display("INFO four_state lane %0d data %h flags %h", l, res_data[64*l +: 64], res_flags[20*l +: 20]);
        end
      end
    end
  end

  // Stimulus, changed on falling edges
  initial begin
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    operand_a = {LANES{ONE}};
    operand_b = {LANES{ONE}};
    operand_c = {LANES{ONE}};
    op_valid = 1'b0;
    op_format = 2'd0;
    op_negate_product = 1'b0;
    op_negate_addend = 1'b0;
    op_round = 2'd0;
    op_lane_mask = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;

    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;

    // Operation in the first cycle after reset, lane 0 masked
    op_valid = 1'b1;
    op_lane_mask = MASK;
    @(negedge core_clk);
    operation_edge = core_edges;
    op_valid = 1'b0;

    // Register bank traffic: LANE_DISABLE write, UNIT_CONFIG read
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_wstrb = 4'hF;
    s_axi_wdata = 32'h0;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 12'h004;
    repeat (4) @(negedge core_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;

    repeat (RUN_CYCLES) @(negedge core_clk);

    // Verdict
    if (unknown_events == 0) begin
      $display("PASS four_state control outputs known from edge %0d: 0 unknown events", CHECK_FROM_EDGE);
    end else begin
      $display("FAIL four_state control outputs known from edge %0d: unknown in %0d cycles, %0d events from %0.3f to %0.3f ns",
               CHECK_FROM_EDGE, unknown_cycles, unknown_events, first_unknown, last_unknown);
    end
    if (result_seen && masked_errors == 0) begin
      $display("PASS four_state masked lane result and flags zero at edge %0d", operation_edge + RESULT_EDGE);
    end else begin
      $display("FAIL four_state masked lane result and flags zero at edge %0d: res_valid %b, %0d lanes wrong",
               operation_edge + RESULT_EDGE, result_seen, masked_errors);
    end
    if (result_seen && enabled_unknown == 0) begin
      $display("PASS four_state enabled lanes known at edge %0d", operation_edge + RESULT_EDGE);
    end else begin
      $display("FAIL four_state enabled lanes known at edge %0d: %0d lanes unknown", operation_edge + RESULT_EDGE, enabled_unknown);
    end
    $display("DONE four_state");
    $finish;
  end

endmodule
