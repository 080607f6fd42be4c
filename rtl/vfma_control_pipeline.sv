// Valid, lane enables and format of each operation beside tile stages 1 to 6
module vfma_control_pipeline #(
  parameter int LANES = 14
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  input  logic             s0_valid,
  input  logic [LANES-1:0] s0_lane_enable,
  input  logic [1:0]       s0_format,

  output logic             s6_valid,
  output logic [LANES-1:0] s6_lane_enable,
  output logic [1:0]       s6_format
);

  logic             s1_valid;
  logic             s2_valid;
  logic             s3_valid;
  logic             s4_valid;
  logic             s5_valid;
  logic [LANES-1:0] s1_lane_enable;
  logic [LANES-1:0] s2_lane_enable;
  logic [LANES-1:0] s3_lane_enable;
  logic [LANES-1:0] s4_lane_enable;
  logic [LANES-1:0] s5_lane_enable;
  logic [1:0]       s1_format;
  logic [1:0]       s2_format;
  logic [1:0]       s3_format;
  logic [1:0]       s4_format;
  logic [1:0]       s5_format;
  logic             s1_gated_clock;
  logic             s2_gated_clock;
  logic             s3_gated_clock;
  logic             s4_gated_clock;
  logic             s5_gated_clock;
  logic             s6_gated_clock;

  // Valid chain
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
    end
  end

  // Stage 1
  vfma_clock_gate u_s1_gate (
    .clock       (core_clk),
    .enable      (s0_valid),
    .scan_enable (scan_en),
    .gated_clock (s1_gated_clock)
  );

  always_ff @(posedge s1_gated_clock) begin
    s1_lane_enable <= s0_lane_enable;
    s1_format <= s0_format;
  end

  // Stage 2
  vfma_clock_gate u_s2_gate (
    .clock       (core_clk),
    .enable      (s1_valid),
    .scan_enable (scan_en),
    .gated_clock (s2_gated_clock)
  );

  always_ff @(posedge s2_gated_clock) begin
    s2_lane_enable <= s1_lane_enable;
    s2_format <= s1_format;
  end

  // Stage 3
  vfma_clock_gate u_s3_gate (
    .clock       (core_clk),
    .enable      (s2_valid),
    .scan_enable (scan_en),
    .gated_clock (s3_gated_clock)
  );

  always_ff @(posedge s3_gated_clock) begin
    s3_lane_enable <= s2_lane_enable;
    s3_format <= s2_format;
  end

  // Stage 4
  vfma_clock_gate u_s4_gate (
    .clock       (core_clk),
    .enable      (s3_valid),
    .scan_enable (scan_en),
    .gated_clock (s4_gated_clock)
  );

  always_ff @(posedge s4_gated_clock) begin
    s4_lane_enable <= s3_lane_enable;
    s4_format <= s3_format;
  end

  // Stage 5
  vfma_clock_gate u_s5_gate (
    .clock       (core_clk),
    .enable      (s4_valid),
    .scan_enable (scan_en),
    .gated_clock (s5_gated_clock)
  );

  always_ff @(posedge s5_gated_clock) begin
    s5_lane_enable <= s4_lane_enable;
    s5_format <= s4_format;
  end

  // Stage 6
  vfma_clock_gate u_s6_gate (
    .clock       (core_clk),
    .enable      (s5_valid),
    .scan_enable (scan_en),
    .gated_clock (s6_gated_clock)
  );

  always_ff @(posedge s6_gated_clock) begin
    s6_lane_enable <= s5_lane_enable;
    s6_format <= s5_format;
  end

endmodule
