// Valid pipeline, stage clock gates and cloned controls of the lane tile.
// The valid of an operation travels beside it from stage 1 to stage 5 and enables the clock gate
// of the stage it enters next. Elements 1 to 3 get their own gates per stage, enabled by valid and
// by a format that uses them. Format and rounding mode are registered once per stage and per
// region of the datapath that selects on them, so that no copy drives a whole stage.
module vfma_tile_control (
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            scan_en,
  input  logic            in_valid,
  input  logic [1:0]      in_format,
  input  logic [1:0]      in_round,
  output logic [6:1]      clock_stage,
  output logic [5:1]      clock_stage_e1,
  output logic [5:1]      clock_stage_e23,
  output logic [12:0][1:0] s1_format,
  output logic [1:0]      s2_format,
  output logic [12:0][1:0] s3_format,
  output logic [4:0][1:0] s4_format,
  output logic [3:0][1:0] s5_format,
  output logic [3:0][1:0] s5_round
);

  logic [5:1] valid_stage;
  logic [4:1][1:0] format_stage;

  // valid pipeline
  logic s1_valid;
  logic s2_valid;
  logic s3_valid;
  logic s4_valid;
  logic s5_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
    end
  end

  assign valid_stage = {s5_valid, s4_valid, s3_valid, s2_valid, s1_valid};

  // stage clock gates
  logic [6:1] enable_stage;
  logic [5:1] enable_e1;
  logic [5:1] enable_e23;

  assign enable_stage = {valid_stage, in_valid};
  assign enable_e1[1] = in_valid & (in_format != 2'd0);
  assign enable_e23[1] = in_valid & in_format[1];

  for (genvar stage = 2; stage <= 5; stage++) begin : g_element_enable
    assign enable_e1[stage] = valid_stage[stage-1] & (format_stage[stage-1] != 2'd0);
    assign enable_e23[stage] = valid_stage[stage-1] & format_stage[stage-1][1];
  end

  for (genvar stage = 1; stage <= 6; stage++) begin : g_stage_gate
    vfma_clock_gate u_gate (
      .clock       (core_clk),
      .enable      (enable_stage[stage]),
      .scan_enable (scan_en),
      .gated_clock (clock_stage[stage])
    );
  end

  for (genvar stage = 1; stage <= 5; stage++) begin : g_element_gate
    vfma_clock_gate u_gate_e1 (
      .clock       (core_clk),
      .enable      (enable_e1[stage]),
      .scan_enable (scan_en),
      .gated_clock (clock_stage_e1[stage])
    );
    vfma_clock_gate u_gate_e23 (
      .clock       (core_clk),
      .enable      (enable_e23[stage]),
      .scan_enable (scan_en),
      .gated_clock (clock_stage_e23[stage])
    );
  end

  // format and rounding mode, one copy per region
  logic [12:0][1:0] s1_format_copy;
  logic [12:0][1:0] s3_format_copy;
  logic [4:0][1:0] s4_format_copy;
  logic [3:0][1:0] s5_format_copy;
  logic [1:0] s1_round;
  logic [1:0] s2_round;
  logic [1:0] s3_round;
  logic [1:0] s4_round;
  logic [3:0][1:0] s5_round_copy;

  // The copies carry equal values, so synthesis must be told to keep them apart
  (* keep *) always_ff @(posedge clock_stage[1]) begin
    s1_format_copy <= {13{in_format}};
  end

  always_ff @(posedge clock_stage[1]) begin
    s1_round <= in_round;
  end

  always_ff @(posedge clock_stage[2]) begin
    s2_format <= s1_format_copy[0];
    s2_round <= s1_round;
  end

  (* keep *) always_ff @(posedge clock_stage[3]) begin
    s3_format_copy <= {13{s2_format}};
  end

  always_ff @(posedge clock_stage[3]) begin
    s3_round <= s2_round;
  end

  (* keep *) always_ff @(posedge clock_stage[4]) begin
    s4_format_copy <= {5{s3_format_copy[0]}};
  end

  always_ff @(posedge clock_stage[4]) begin
    s4_round <= s3_round;
  end

  (* keep *) always_ff @(posedge clock_stage[5]) begin
    s5_format_copy <= {4{s4_format_copy[0]}};
    s5_round_copy <= {4{s4_round}};
  end

  assign format_stage = {s4_format_copy[0], s3_format_copy[0], s2_format, s1_format_copy[0]};
  assign s1_format = s1_format_copy;
  assign s3_format = s3_format_copy;
  assign s4_format = s4_format_copy;
  assign s5_format = s5_format_copy;
  assign s5_round = s5_round_copy;

endmodule
