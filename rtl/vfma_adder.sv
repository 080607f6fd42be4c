// Sum adder, upper incrementer and sign of the lane tile (cycle 4).
// The multiplier's two rows are added per section with the element's carry in, and the upper addend
// bits take the true carry out of the section, found by a compare against the addend row where the
// section fills its width. The sum is registered as it comes: a negative sum is inverted after the
// normalization shift and completed by the rounding incrementer.
module vfma_adder (
  input  logic              clock_s3,
  input  logic              clock_s3_e1,
  input  logic              clock_s3_e23,
  input  logic              clock_s4,
  input  logic              clock_s4_e1,
  input  logic              clock_s4_e23,
  input  logic [1:0]        s2_format,
  input  logic [12:0][1:0]  s3_format,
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
  output logic [107:0]      low_sum,
  output logic [3:0]        carry_in,
  output logic [3:0]        negative,
  output logic [54:0]       upper_string,
  output logic [3:0][7:0]   s3_subnormal_position,
  output logic [162:0]      s4_sum,
  output logic [3:0]        s4_sign,
  output logic [3:0]        s4_sticky,
  output logic [3:0][12:0]  s4_exponent,
  output logic [3:0][4:0]   s4_special
);

  // Window exponent and subnormal limit (cycle 3): window bit 0 weighs 2**exponent and the smallest
  // normal sits at window bit limit. The limit is clamped into the window, to bit 0 from below, so that
  // a normalization count never runs past the window even for a sum of zero or minus one.
  logic [3:0][12:0] exponent;
  logic [3:0][7:0] subnormal_position;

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
      if (limit < 0) begin
        subnormal_position[element] = 8'd0;
      end else if (limit > $signed(top)) begin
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
      s3_subtract_element <= s2_subtract[element];
      s3_sign_product_element <= s2_sign_product[element];
      s3_special_element <= s2_special[element];
    end

    assign s3_sticky[element] = s3_sticky_element;
    assign s3_exponent[element] = 13'($signed(s3_exponent_element));
    assign s3_subnormal_position[element] = 8'(s3_subnormal_position_element);
    assign s3_subtract[element] = s3_subtract_element;
    assign s3_sign_product[element] = s3_sign_product_element;
    assign s3_special[element] = s3_special_element;
  end

  logic is_binary32;
  logic is_bf16;

  assign is_binary32 = s3_format[7] == 2'd1;
  assign is_bf16 = s3_format[7][1];

  // A subtraction without addend bits below the window carries one into its section, which completes
  // the two's complement of the inverted addend. With such bits the true sum lies between the sum with
  // zero carried in and the next integer, so the sticky bit stands for the rest.
  assign carry_in = s3_subtract & ~s3_sticky;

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

  // carry out, sign and the upper part of the anticipator string per element
  logic [3:0] carry;
  logic [3:0] sign;
  logic [3:0] upper_zero;
  logic [3:0] upper_one;

  // addend upper part at zero or one
  always_comb begin
    case (s3_format[7])
      2'd0: begin
        upper_zero[0] = ~|(s3_addend_upper ^ {55{s3_subtract[0]}});
        upper_one[0] = (s3_addend_upper ^ {55{s3_subtract[0]}}) == 55'd1;
      end
      2'd1: begin
        upper_zero[0] = ~|(s3_addend_upper[25:0] ^ {26{s3_subtract[0]}});
        upper_one[0] = (s3_addend_upper[25:0] ^ {26{s3_subtract[0]}}) == 26'd1;
      end
      default: begin
        upper_zero[0] = ~|(s3_addend_upper[9:0] ^ {10{s3_subtract[0]}});
        upper_one[0] = (s3_addend_upper[9:0] ^ {10{s3_subtract[0]}}) == 10'd1;
      end
    endcase
    if (is_binary32) begin
      upper_zero[1] = ~|(s3_addend_upper[54:29] ^ {26{s3_subtract[1]}});
      upper_one[1] = (s3_addend_upper[54:29] ^ {26{s3_subtract[1]}}) == 26'd1;
    end else begin
      upper_zero[1] = ~|(s3_addend_upper[22:13] ^ {10{s3_subtract[1]}});
      upper_one[1] = (s3_addend_upper[22:13] ^ {10{s3_subtract[1]}}) == 10'd1;
    end
    upper_zero[2] = ~|(s3_addend_upper[35:26] ^ {10{s3_subtract[2]}});
    upper_one[2] = (s3_addend_upper[35:26] ^ {10{s3_subtract[2]}}) == 10'd1;
    upper_zero[3] = ~|(s3_addend_upper[48:39] ^ {10{s3_subtract[3]}});
    upper_one[3] = (s3_addend_upper[48:39] ^ {10{s3_subtract[3]}}) == 10'd1;
  end

  for (genvar element = 0; element < 4; element++) begin : g_sign
    assign carry[element] = carry_in[element] ? carry_one[element] : carry_zero[element];
    assign negative[element] = s3_subtract[element] & ~(carry[element] & upper_ones[element]);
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

  logic [54:0] upper_result;

  for (genvar position = 0; position < 108; position++) begin : g_low
    localparam int OWNER0 = adder_owner(0, position);
    localparam int OWNER1 = adder_owner(1, position);
    localparam int OWNER2 = adder_owner(2, position);
    logic select_one;

    always_comb begin
      case (s3_format[6])
        2'd0: select_one = carry_in[OWNER0];
        2'd1: select_one = carry_in[OWNER1];
        default: select_one = carry_in[OWNER2];
      endcase
    end

    assign low_sum[position] = select_one ? sum_one[position] : sum_zero[position];
  end

  // A negative sum is the complement of its magnitude less one, so its upper part is the addend's
  // upper bits less the carry. The string takes the addend's bits plus one for an addition and the
  // addend's bits for a subtraction: either is off by at most one place, the right way for the
  // one-bit correction. Only the bottom bit waits for the carry, to see an upper part that is empty.
  for (genvar position = 0; position < 55; position++) begin : g_upper
    localparam int OWNER0 = upper_owner(0, position);
    localparam int OWNER1 = upper_owner(1, position);
    localparam int OWNER2 = upper_owner(2, position);
    localparam bit BOTTOM1 = position == 0 || position == 29;
    localparam bit BOTTOM2 = position % 13 == 0 && position < 52;
    logic select_one;
    logic subtract;
    logic bottom;
    logic owner_zero;
    logic owner_one;
    logic string_bit;

    always_comb begin
      case (s3_format[6])
        2'd0: begin
          select_one = carry[OWNER0];
          subtract = s3_subtract[OWNER0];
          owner_zero = upper_zero[OWNER0];
          owner_one = upper_one[OWNER0];
          bottom = position == 0;
        end
        2'd1: begin
          select_one = carry[OWNER1];
          subtract = s3_subtract[OWNER1];
          owner_zero = upper_zero[OWNER1];
          owner_one = upper_one[OWNER1];
          bottom = BOTTOM1;
        end
        default: begin
          select_one = carry[OWNER2];
          subtract = s3_subtract[OWNER2];
          owner_zero = upper_zero[OWNER2];
          owner_one = upper_one[OWNER2];
          bottom = BOTTOM2;
        end
      endcase
    end

    assign upper_result[position] = select_one ? upper_plus_one[position] : s3_addend_upper[position];
    assign string_bit = subtract ? ~s3_addend_upper[position] : upper_plus_one[position];

    always_comb begin
      if (!bottom) begin
        upper_string[position] = string_bit;
      end else if (subtract) begin
        upper_string[position] = string_bit & ~(owner_one & select_one);
      end else begin
        upper_string[position] = owner_zero ? select_one : string_bit;
      end
    end
  end

  // sum in normalizer coordinates
  logic [162:0] window_sum;
  logic [162:0] window_binary64;
  logic [162:0] window_binary32;
  logic [162:0] window_bf16;

  assign window_binary64 = {upper_result, low_sum};
  assign window_binary32 = {upper_result[54:29], low_sum[107:58], 11'd0, upper_result[25:0], low_sum[49:0]};
  assign window_bf16 = {upper_result[48:39], low_sum[95:78], upper_result[35:26], low_sum[69:52], 31'd0,
                        upper_result[22:13], low_sum[43:26], 20'd0, upper_result[9:0], low_sum[17:0]};

  for (genvar position = 0; position < 163; position++) begin : g_window
    localparam int COPY = position / 28;
    always_comb begin
      case (s3_format[COPY])
        2'd0: window_sum[position] = window_binary64[position];
        2'd1: window_sum[position] = window_binary32[position];
        default: window_sum[position] = window_bf16[position];
      endcase
    end
  end

  // stage 4 registers
  always_ff @(posedge clock_s4) begin
    s4_sum <= window_sum;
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
      s4_special_element <= s3_special[element];
    end

    assign s4_sign[element] = s4_sign_element;
    assign s4_sticky[element] = s4_sticky_element;
    assign s4_exponent[element] = 13'($signed(s4_exponent_element));
    assign s4_special[element] = s4_special_element;
  end

endmodule
