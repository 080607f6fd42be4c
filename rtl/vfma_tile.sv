// Lane tile: one 64-bit lane of A*B+C as one binary64, two binary32 or four BF16 elements
module vfma_tile (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        in_valid,
  input  logic [1:0]  in_format,
  input  logic        in_negate_product,
  input  logic        in_negate_addend,
  input  logic [1:0]  in_round,
  input  logic [63:0] in_operand_a,
  input  logic [63:0] in_operand_b,
  input  logic [63:0] in_operand_c,
  output logic [63:0] out_result,
  output logic [19:0] out_flags,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // scan chains are stitched by the flow
  assign scan_out = 10'd0;

  // stage control
  logic [6:1] clock_stage;
  logic [5:1] clock_stage_e1;
  logic [5:1] clock_stage_e23;
  logic [12:0][1:0] s1_format;
  logic [1:0] s2_format;
  logic [12:0][1:0] s3_format;
  logic [4:0][1:0] s4_format;
  logic [3:0][1:0] s5_format;
  logic [3:0][1:0] s5_round;

  vfma_tile_control u_control (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_format       (in_format),
    .in_round        (in_round),
    .clock_stage     (clock_stage),
    .clock_stage_e1  (clock_stage_e1),
    .clock_stage_e23 (clock_stage_e23),
    .s1_format       (s1_format),
    .s2_format       (s2_format),
    .s3_format       (s3_format),
    .s4_format       (s4_format),
    .s5_format       (s5_format),
    .s5_round        (s5_round)
  );

  // cycle 1: unpack
  logic [52:0] significand_a;
  logic [52:0] significand_b;
  logic [162:0] s1_addend;
  logic [6:0][7:0] s1_shift;
  logic [5:0] s1_subtract_region;
  logic [3:0][10:0] s1_exponent_a;
  logic [3:0][10:0] s1_exponent_b;
  logic [3:0][10:0] s1_exponent_addend;
  logic [6:0][10:0] s1_shift_high;
  logic [6:0] s1_product_zero;
  logic [6:0] s1_addend_zero;
  logic [3:0] s1_subtract;
  logic [3:0] s1_sign_product;
  logic [3:0][4:0] s1_special;

  vfma_unpack u_unpack (
    .clock_s1            (clock_stage[1]),
    .clock_s1_e1         (clock_stage_e1[1]),
    .clock_s1_e23        (clock_stage_e23[1]),
    .in_format           (in_format),
    .in_negate_product   (in_negate_product),
    .in_negate_addend    (in_negate_addend),
    .in_operand_a        (in_operand_a),
    .in_operand_b        (in_operand_b),
    .in_operand_c        (in_operand_c),
    .significand_a       (significand_a),
    .significand_b       (significand_b),
    .s1_addend           (s1_addend),
    .s1_shift            (s1_shift),
    .s1_subtract_region  (s1_subtract_region),
    .s1_exponent_a       (s1_exponent_a),
    .s1_exponent_b       (s1_exponent_b),
    .s1_exponent_addend  (s1_exponent_addend),
    .s1_shift_high       (s1_shift_high),
    .s1_product_zero     (s1_product_zero),
    .s1_addend_zero      (s1_addend_zero),
    .s1_subtract         (s1_subtract),
    .s1_sign_product     (s1_sign_product),
    .s1_special          (s1_special)
  );

  // cycle 2: alignment beside the multiplier
  logic [107:0] s2_addend_low;
  logic [54:0] s2_addend_upper;
  logic [3:0] s2_sticky;
  logic [3:0][11:0] s2_exponent_product;
  logic [3:0][10:0] s2_exponent_addend;
  logic [3:0] s2_addend_dominant;
  logic [3:0] s2_subtract;
  logic [3:0] s2_sign_product;
  logic [3:0][4:0] s2_special;

  vfma_aligner u_aligner (
    .clock_s2              (clock_stage[2]),
    .clock_s2_e1           (clock_stage_e1[2]),
    .clock_s2_e23          (clock_stage_e23[2]),
    .s1_format             (s1_format),
    .s1_addend             (s1_addend),
    .s1_shift              (s1_shift),
    .s1_subtract_region    (s1_subtract_region),
    .s1_exponent_a         (s1_exponent_a),
    .s1_exponent_b         (s1_exponent_b),
    .s1_exponent_addend    (s1_exponent_addend),
    .s1_shift_high         (s1_shift_high),
    .s1_product_zero       (s1_product_zero),
    .s1_addend_zero        (s1_addend_zero),
    .s1_subtract           (s1_subtract),
    .s1_sign_product       (s1_sign_product),
    .s1_special            (s1_special),
    .s2_addend_low         (s2_addend_low),
    .s2_addend_upper       (s2_addend_upper),
    .s2_sticky             (s2_sticky),
    .s2_exponent_product   (s2_exponent_product),
    .s2_exponent_addend    (s2_exponent_addend),
    .s2_addend_dominant    (s2_addend_dominant),
    .s2_subtract           (s2_subtract),
    .s2_sign_product       (s2_sign_product),
    .s2_special            (s2_special)
  );

  // cycles 1 to 3: multiplier with the addend merged
  logic [107:0] s3_sum_row;
  logic [107:0] s3_carry_row;

  vfma_multiplier u_multiplier (
    .clock_s1      (clock_stage[1]),
    .clock_s2      (clock_stage[2]),
    .clock_s3      (clock_stage[3]),
    .format        (in_format),
    .significand_a (significand_a),
    .significand_b (significand_b),
    .addend_row    (s2_addend_low),
    .s3_sum_row    (s3_sum_row),
    .s3_carry_row  (s3_carry_row)
  );

  // cycle 4: sum, sign and anticipated counts
  logic [107:0] low_sum;
  logic [3:0] carry_in;
  logic [3:0] negative;
  logic [54:0] upper_string;
  logic [3:0][7:0] s3_subnormal_position;
  logic [162:0] s4_sum;
  logic [3:0] s4_sign;
  logic [3:0] s4_sticky;
  logic [3:0][12:0] s4_exponent;
  logic [3:0][4:0] s4_special;

  vfma_adder u_adder (
    .clock_s3        (clock_stage[3]),
    .clock_s3_e1     (clock_stage_e1[3]),
    .clock_s3_e23    (clock_stage_e23[3]),
    .clock_s4        (clock_stage[4]),
    .clock_s4_e1     (clock_stage_e1[4]),
    .clock_s4_e23    (clock_stage_e23[4]),
    .s2_format       (s2_format),
    .s3_format       (s3_format),
    .s2_addend_low   (s2_addend_low),
    .s2_addend_upper (s2_addend_upper),
    .s2_sticky       (s2_sticky),
    .s2_exponent_product (s2_exponent_product),
    .s2_exponent_addend  (s2_exponent_addend),
    .s2_addend_dominant  (s2_addend_dominant),
    .s2_subtract     (s2_subtract),
    .s2_sign_product (s2_sign_product),
    .s2_special      (s2_special),
    .s3_sum_row      (s3_sum_row),
    .s3_carry_row    (s3_carry_row),
    .low_sum         (low_sum),
    .carry_in        (carry_in),
    .negative        (negative),
    .upper_string    (upper_string),
    .s3_subnormal_position (s3_subnormal_position),
    .s4_sum          (s4_sum),
    .s4_sign         (s4_sign),
    .s4_sticky       (s4_sticky),
    .s4_exponent     (s4_exponent),
    .s4_special      (s4_special)
  );

  logic [1:0][1:0][5:0] quarter_count;
  logic [1:0][6:0] half_count;
  logic [1:0] half_zero;

  vfma_lza #(
    .UPPER (1'b0)
  ) u_lza_lower (
    .s3_format             (s3_format[9:8]),
    .s3_sum_row            (s3_sum_row),
    .s3_carry_row          (s3_carry_row),
    .low_sum               (low_sum),
    .carry_in              (carry_in),
    .negative              (negative),
    .upper_string          (upper_string),
    .s3_subnormal_position (s3_subnormal_position),
    .quarter_count         (quarter_count[0]),
    .half_count            (half_count[0]),
    .half_zero             (half_zero[0])
  );

  vfma_lza #(
    .UPPER (1'b1)
  ) u_lza_upper (
    .s3_format             (s3_format[11:10]),
    .s3_sum_row            (s3_sum_row),
    .s3_carry_row          (s3_carry_row),
    .low_sum               (low_sum),
    .carry_in              (carry_in),
    .negative              (negative),
    .upper_string          (upper_string),
    .s3_subnormal_position (s3_subnormal_position),
    .quarter_count         (quarter_count[1]),
    .half_count            (half_count[1]),
    .half_zero             (half_zero[1])
  );

  // stage 4 counts and cycle 5: normalization
  logic [52:0] s5_significand;
  logic [3:0] s5_guard;
  logic [3:0] s5_round_bit;
  logic [3:0] s5_sticky;
  logic [3:0][12:0] s5_exponent;
  logic [3:0] s5_sign;
  logic [3:0] s5_negate;
  logic [3:0][4:0] s5_special;

  vfma_normalizer u_normalizer (
    .clock_s4       (clock_stage[4]),
    .clock_s4_e1    (clock_stage_e1[4]),
    .clock_s4_e23   (clock_stage_e23[4]),
    .clock_s5       (clock_stage[5]),
    .clock_s5_e1    (clock_stage_e1[5]),
    .clock_s5_e23   (clock_stage_e23[5]),
    .s3_format      (s3_format[12]),
    .s4_format      (s4_format),
    .quarter_count  (quarter_count),
    .half_count     (half_count),
    .half_zero      (half_zero),
    .s4_sum         (s4_sum),
    .s4_sign        (s4_sign),
    .negative       (negative),
    .s4_sticky      (s4_sticky),
    .s4_exponent    (s4_exponent),
    .s4_special     (s4_special),
    .s5_significand (s5_significand),
    .s5_guard       (s5_guard),
    .s5_round_bit   (s5_round_bit),
    .s5_sticky      (s5_sticky),
    .s5_exponent    (s5_exponent),
    .s5_sign        (s5_sign),
    .s5_negate      (s5_negate),
    .s5_special     (s5_special)
  );

  // cycle 6: rounding and pack
  vfma_rounder u_rounder (
    .clock_s6       (clock_stage[6]),
    .s5_format      (s5_format),
    .s5_round       (s5_round),
    .s5_significand (s5_significand),
    .s5_guard       (s5_guard),
    .s5_round_bit   (s5_round_bit),
    .s5_sticky      (s5_sticky),
    .s5_exponent    (s5_exponent),
    .s5_sign        (s5_sign),
    .s5_negate      (s5_negate),
    .s5_special     (s5_special),
    .s6_result      (out_result),
    .s6_flags       (out_flags)
  );

endmodule
