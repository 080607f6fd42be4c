// Sum adder, upper incrementer and sign of the lane tile (cycle 4).
// The multiplier's two rows are added per section, once with a zero and once with a one carried
// into each section, and the upper addend bits are incremented per section. The multiplier only
// guarantees each section's rows modulo its width, so the carry into the upper part of a section that
// fills its width is recovered by comparing the rows against the addend row. The sign then selects
// the magnitude: the sum itself, the sum plus one, or the complement of the sum for a negative result.
module vfma_adder (
  input  logic              clock_s3,
  input  logic              clock_s3_e1,
  input  logic              clock_s3_e23,
  input  logic              clock_s4,
  input  logic              clock_s4_e1,
  input  logic              clock_s4_e23,
  input  logic [1:0]        s2_format,
  input  logic [7:0][1:0]   s3_format,
  input  logic [107:0]      s2_addend_low,
  input  logic [54:0]       s2_addend_upper,
  input  logic [3:0]        s2_sticky,
  input  logic [3:0][11:0]  s2_exponent_product,
  input  logic [3:0][10:0]  s2_exponent_addend,
  input  logic [3:0]        s2_addend_dominant,
  input  logic [3:0]        s2_subtract,
  input  logic [3:0]        s2_sign_product,
  input  logic [3:0][4:0]   s2_special,
  input  logic [107:0]      s3_sum_row,
  input  logic [107:0]      s3_carry_row,
  output logic [162:0]      s4_sum,
  output logic [3:0]        s4_sign,
  output logic [3:0]        s4_sticky,
  output logic [3:0][12:0]  s4_exponent,
  output logic [3:0][7:0]   s4_subnormal_position,
  output logic [3:0]        s4_subnormal_valid,
  output logic [3:0][4:0]   s4_special
);

  // Window exponent and subnormal limit (cycle 3): window bit 0 weighs 2**exponent and the smallest
  // normal sits at window bit limit, clamped to the top of the window
  logic [3:0][12:0] exponent;
  logic [3:0][7:0] subnormal_position;
  logic [3:0] subnormal_valid;

  for (genvar element = 0; element < 4; element++) begin : g_exponent
    logic [12:0] addend_offset;
    logic [12:0] product_offset;
    logic [12:0] addend_limit;
    logic [12:0] product_limit;
    logic [12:0] top;
    logic signed [12:0] limit;

    always_comb begin
      if (element == 0 && s2_format == 2'd0) begin
        addend_offset = 13'd1185;
        product_offset = 13'd2152;
        addend_limit = 13'd163;
        product_limit = 13'd1130;
        top = 13'd162;
      end else if (element < 2 && s2_format == 2'd1) begin
        addend_offset = 13'd202;
        product_offset = 13'd302;
        addend_limit = 13'd76;
        product_limit = 13'd176;
        top = 13'd75;
      end else begin
        addend_offset = 13'd154;
        product_offset = 13'd270;
        addend_limit = 13'd28;
        product_limit = 13'd144;
        top = 13'd27;
      end
    end

    always_comb begin
      if (s2_addend_dominant[element]) begin
        exponent[element] = 13'(s2_exponent_addend[element]) - addend_offset;
        limit = $signed(addend_limit - 13'(s2_exponent_addend[element]));
      end else begin
        exponent[element] = 13'(s2_exponent_product[element]) - product_offset;
        limit = $signed(product_limit - 13'(s2_exponent_product[element]));
      end
      subnormal_valid[element] = limit >= 0;
      if (limit > $signed(top)) begin
        subnormal_position[element] = top[7:0];
      end else begin
        subnormal_position[element] = limit[7:0];
      end
    end
  end

  // stage 3 registers
  logic [107:0] s3_addend_low;
  logic [54:0] s3_addend_upper;
  logic [3:0] s3_sticky;
  logic [3:0][12:0] s3_exponent;
  logic [3:0][7:0] s3_subnormal_position;
  logic [3:0] s3_subnormal_valid;
  logic [3:0] s3_subtract;
  logic [3:0] s3_sign_product;
  logic [3:0][4:0] s3_special;

  always_ff @(posedge clock_s3) begin
    s3_addend_low <= s2_addend_low;
    s3_addend_upper <= s2_addend_upper;
  end

  for (genvar element = 0; element < 4; element++) begin : g_stage3
    localparam int EXPONENT_BITS = (element == 0) ? 13 : 10;
    localparam int POSITION_BITS = (element == 0) ? 8 : ((element == 1) ? 7 : 5);
    logic element_clock;
    logic s3_sticky_element;
    logic [EXPONENT_BITS-1:0] s3_exponent_element;
    logic [POSITION_BITS-1:0] s3_subnormal_position_element;
    logic s3_subnormal_valid_element;
    logic s3_subtract_element;
    logic s3_sign_product_element;
    logic [4:0] s3_special_element;

    if (element == 0) begin : g_clock_e0
      assign element_clock = clock_s3;
    end else if (element == 1) begin : g_clock_e1
      assign element_clock = clock_s3_e1;
    end else begin : g_clock_e23
      assign element_clock = clock_s3_e23;
    end

    always_ff @(posedge element_clock) begin
      s3_sticky_element <= s2_sticky[element];
      s3_exponent_element <= exponent[element][EXPONENT_BITS-1:0];
      s3_subnormal_position_element <= subnormal_position[element][POSITION_BITS-1:0];
      s3_subnormal_valid_element <= subnormal_valid[element];
      s3_subtract_element <= s2_subtract[element];
      s3_sign_product_element <= s2_sign_product[element];
      s3_special_element <= s2_special[element];
    end

    assign s3_sticky[element] = s3_sticky_element;
    assign s3_exponent[element] = 13'($signed(s3_exponent_element));
    assign s3_subnormal_position[element] = 8'(s3_subnormal_position_element);
    assign s3_subnormal_valid[element] = s3_subnormal_valid_element;
    assign s3_subtract[element] = s3_subtract_element;
    assign s3_sign_product[element] = s3_sign_product_element;
    assign s3_special[element] = s3_special_element;
  end

  logic is_binary32;
  logic is_bf16;

  assign is_binary32 = s3_format[7] == 2'd1;
  assign is_bf16 = s3_format[7][1];

  // Sections start at bit 0, at bits 26, 52 and 78 in BF16 and at bit 58 in binary32
  logic [107:0] section_start;
  logic [107:0] sum_zero;
  logic [107:0] sum_one;
  logic [107:0] carry_zero_out;
  logic [107:0] carry_one_out;

  always_comb begin
    section_start = 108'd1;
    section_start[26] = is_bf16;
    section_start[52] = is_bf16;
    section_start[58] = is_binary32;
    section_start[78] = is_bf16;
  end

  vfma_prefix_adder #(
    .WIDTH  (108),
    .LEVELS (7)
  ) u_sum (
    .a             (s3_sum_row),
    .b             (s3_carry_row),
    .section_start (section_start),
    .sum_zero      (sum_zero),
    .sum_one       (sum_one),
    .carry_zero    (carry_zero_out),
    .carry_one     (carry_one_out)
  );

  // Carry into the upper part of the top section (binary64, binary32 element 1). With the rows
  // adding to R modulo 2**w, the true carry is set exactly when R < addend + carry in. The rows
  // are compressed with the inverted addend row, which turns that compare into the carry count h of
  // sum + carry - addend + 2**w beside the count k of the sum: carry = (h <= k).
  logic [107:0] addend_inverted;
  logic [107:0] compare_sum;
  logic [107:0] compare_carry;
  logic [107:0] compare_shifted;
  logic [107:0] compare_start;
  logic [107:0] compare_carry_out;
  logic compare_high;

  assign addend_inverted = ~s3_addend_low;
  assign compare_sum = s3_sum_row ^ s3_carry_row ^ addend_inverted;
  assign compare_carry = (s3_sum_row & s3_carry_row) | (s3_sum_row & addend_inverted) | (s3_carry_row & addend_inverted);

  always_comb begin
    compare_shifted = {compare_carry[106:0], 1'b0};
    compare_shifted[58] = ~is_binary32 & compare_carry[57];
    compare_start = 108'd1;
    compare_start[58] = is_binary32;
  end

  vfma_prefix_adder #(
    .WIDTH  (108),
    .LEVELS (7)
  ) u_compare (
    .a             (compare_sum),
    .b             (compare_shifted),
    .section_start (compare_start),
    .sum_zero      (),
    .sum_one       (),
    .carry_zero    (),
    .carry_one     (compare_carry_out)
  );

  assign compare_high = compare_carry[107];

  logic top_carry_zero;
  logic top_carry_one;

  always_comb begin
    if (carry_zero_out[107]) begin
      top_carry_zero = ~(compare_high & compare_carry_out[107]);
    end else begin
      top_carry_zero = ~compare_high & ~compare_carry_out[107];
    end
    if (carry_one_out[107]) begin
      top_carry_one = ~(compare_high & compare_carry_out[107]);
    end else begin
      top_carry_one = ~compare_high & ~compare_carry_out[107];
    end
  end

  // upper incrementer, one section per element
  logic [55:0] upper_increment;
  logic [54:0] upper_plus_one;

  always_comb begin
    upper_increment = 56'd1;
    if (is_binary32) begin
      upper_increment[29] = 1'b1;
    end
    if (is_bf16) begin
      upper_increment[13] = 1'b1;
      upper_increment[26] = 1'b1;
      upper_increment[39] = 1'b1;
    end
  end

  logic [55:0] upper_sum;

  assign upper_sum = {1'b0, s3_addend_upper} + upper_increment;
  assign upper_plus_one = upper_sum[54:0];

  // carries per element, zero and one carried in, and all-ones of the upper part
  logic [3:0] carry_zero;
  logic [3:0] carry_one;
  logic [3:0] upper_ones;

  always_comb begin
    case (s3_format[7])
      2'd0: begin
        carry_zero[0] = top_carry_zero;
        carry_one[0] = top_carry_one;
        upper_ones[0] = upper_sum[55];
      end
      2'd1: begin
        carry_zero[0] = sum_zero[50];
        carry_one[0] = sum_one[50];
        upper_ones[0] = upper_sum[26];
      end
      default: begin
        carry_zero[0] = sum_zero[18];
        carry_one[0] = sum_one[18];
        upper_ones[0] = upper_sum[10];
      end
    endcase
    if (is_binary32) begin
      carry_zero[1] = top_carry_zero;
      carry_one[1] = top_carry_one;
      upper_ones[1] = upper_sum[55];
    end else begin
      carry_zero[1] = sum_zero[44];
      carry_one[1] = sum_one[44];
      upper_ones[1] = upper_sum[23];
    end
    carry_zero[2] = sum_zero[70];
    carry_one[2] = sum_one[70];
    upper_ones[2] = upper_sum[36];
    carry_zero[3] = sum_zero[96];
    carry_one[3] = sum_one[96];
    upper_ones[3] = upper_sum[49];
  end

  // sign and choice of magnitude per element
  logic [3:0] negative;
  logic [3:0] use_sum_one;
  logic [3:0] upper_clear;
  logic [3:0] sign;

  for (genvar element = 0; element < 4; element++) begin : g_sign
    logic negative_zero;
    logic negative_one;
    assign negative_zero = ~(carry_zero[element] & upper_ones[element]);
    assign negative_one = ~(carry_one[element] & upper_ones[element]);
    assign negative[element] = s3_subtract[element] & (s3_sticky[element] ? negative_zero : negative_one);
    assign use_sum_one[element] = s3_subtract[element] & ~negative[element] & ~s3_sticky[element];
    assign upper_clear[element] = s3_subtract[element] & ~negative[element];
    assign sign[element] = s3_sign_product[element] ^ negative[element];
  end

  // owner element of each adder and incrementer bit, by format
  function automatic int adder_owner(input int format_code, input int position);
    if (format_code == 0) begin
      return 0;
    end
    if (format_code == 1) begin
      return (position < 58) ? 0 : 1;
    end
    return (position < 78) ? position / 26 : 3;
  endfunction

  function automatic int upper_owner(input int format_code, input int position);
    if (format_code == 0) begin
      return 0;
    end
    if (format_code == 1) begin
      return (position < 29) ? 0 : 1;
    end
    return (position < 39) ? position / 13 : 3;
  endfunction

  logic [107:0] low_magnitude;
  logic [54:0] upper_magnitude;

  for (genvar position = 0; position < 108; position++) begin : g_low
    localparam int OWNER0 = adder_owner(0, position);
    localparam int OWNER1 = adder_owner(1, position);
    localparam int OWNER2 = adder_owner(2, position);
    logic select_one;
    logic invert;

    always_comb begin
      case (s3_format[6])
        2'd0: begin
          select_one = use_sum_one[OWNER0];
          invert = negative[OWNER0];
        end
        2'd1: begin
          select_one = use_sum_one[OWNER1];
          invert = negative[OWNER1];
        end
        default: begin
          select_one = use_sum_one[OWNER2];
          invert = negative[OWNER2];
        end
      endcase
    end

    assign low_magnitude[position] = (select_one ? sum_one[position] : sum_zero[position]) ^ invert;
  end

  for (genvar position = 0; position < 55; position++) begin : g_upper
    localparam int OWNER0 = upper_owner(0, position);
    localparam int OWNER1 = upper_owner(1, position);
    localparam int OWNER2 = upper_owner(2, position);
    logic select_one;
    logic invert;
    logic clear;

    always_comb begin
      case (s3_format[6])
        2'd0: begin
          select_one = carry_zero[OWNER0];
          invert = negative[OWNER0];
          clear = upper_clear[OWNER0];
        end
        2'd1: begin
          select_one = carry_zero[OWNER1];
          invert = negative[OWNER1];
          clear = upper_clear[OWNER1];
        end
        default: begin
          select_one = carry_zero[OWNER2];
          invert = negative[OWNER2];
          clear = upper_clear[OWNER2];
        end
      endcase
    end

    assign upper_magnitude[position] = ~clear & ((select_one ? upper_plus_one[position] : s3_addend_upper[position]) ^ invert);
  end

  // magnitude in normalizer coordinates
  logic [162:0] magnitude;
  logic [162:0] magnitude_binary64;
  logic [162:0] magnitude_binary32;
  logic [162:0] magnitude_bf16;

  assign magnitude_binary64 = {upper_magnitude, low_magnitude};
  assign magnitude_binary32 = {upper_magnitude[54:29], low_magnitude[107:58], 11'd0, upper_magnitude[25:0], low_magnitude[49:0]};
  assign magnitude_bf16 = {upper_magnitude[48:39], low_magnitude[95:78], upper_magnitude[35:26], low_magnitude[69:52], 31'd0,
                           upper_magnitude[22:13], low_magnitude[43:26], 20'd0, upper_magnitude[9:0], low_magnitude[17:0]};

  for (genvar position = 0; position < 163; position++) begin : g_magnitude
    localparam int COPY = position / 28;
    always_comb begin
      case (s3_format[COPY])
        2'd0: magnitude[position] = magnitude_binary64[position];
        2'd1: magnitude[position] = magnitude_binary32[position];
        default: magnitude[position] = magnitude_bf16[position];
      endcase
    end
  end

  // stage 4 registers
  always_ff @(posedge clock_s4) begin
    s4_sum <= magnitude;
  end

  // Biased exponent of the top window bit before normalization: exponent + window - 1 + bias
  logic [3:0][12:0] top_exponent;

  for (genvar element = 0; element < 4; element++) begin : g_top_exponent
    logic [12:0] offset;
    always_comb begin
      if (element == 0 && s3_format[7] == 2'd0) begin
        offset = 13'd1185;
      end else if (element < 2 && s3_format[7] == 2'd1) begin
        offset = 13'd202;
      end else begin
        offset = 13'd154;
      end
    end
    assign top_exponent[element] = s3_exponent[element] + offset;
  end

  for (genvar element = 0; element < 4; element++) begin : g_stage4
    localparam int EXPONENT_BITS = (element == 0) ? 13 : 10;
    localparam int POSITION_BITS = (element == 0) ? 8 : ((element == 1) ? 7 : 5);
    logic [POSITION_BITS-1:0] s4_subnormal_position_element;
    logic s4_subnormal_valid_element;
    logic element_clock;
    logic s4_sign_element;
    logic s4_sticky_element;
    logic [EXPONENT_BITS-1:0] s4_exponent_element;
    logic [4:0] s4_special_element;

    if (element == 0) begin : g_clock_e0
      assign element_clock = clock_s4;
    end else if (element == 1) begin : g_clock_e1
      assign element_clock = clock_s4_e1;
    end else begin : g_clock_e23
      assign element_clock = clock_s4_e23;
    end

    always_ff @(posedge element_clock) begin
      s4_sign_element <= sign[element];
      s4_sticky_element <= s3_sticky[element];
      s4_exponent_element <= top_exponent[element][EXPONENT_BITS-1:0];
      s4_subnormal_position_element <= s3_subnormal_position[element][POSITION_BITS-1:0];
      s4_subnormal_valid_element <= s3_subnormal_valid[element];
      s4_special_element <= s3_special[element];
    end

    assign s4_sign[element] = s4_sign_element;
    assign s4_sticky[element] = s4_sticky_element;
    assign s4_exponent[element] = 13'($signed(s4_exponent_element));
    assign s4_subnormal_position[element] = 8'(s4_subnormal_position_element);
    assign s4_subnormal_valid[element] = s4_subnormal_valid_element;
    assign s4_special[element] = s4_special_element;
  end

endmodule
