// Operand unpack, classification and alignment shift of the lane tile (cycle 1).
// The operands are split into elements by format. The significands of A and B go straight to the
// multiplier, and the addend significand is registered at the top of its alignment window. The shift
// that lines the addend up with the product is computed for every exponent field that an element can
// occupy, without waiting for the format, and the aligner picks the right one in cycle 2.
module vfma_unpack (
  input  logic              clock_s1,
  input  logic              clock_s1_e1,
  input  logic              clock_s1_e23,
  input  logic [1:0]        in_format,
  input  logic              in_negate_product,
  input  logic              in_negate_addend,
  input  logic [63:0]       in_operand_a,
  input  logic [63:0]       in_operand_b,
  input  logic [63:0]       in_operand_c,
  output logic [52:0]       significand_a,
  output logic [52:0]       significand_b,
  output logic [162:0]      s1_addend,
  output logic [6:0][7:0]   s1_shift,
  output logic [6:0][10:0]  s1_shift_high,
  output logic [6:0]        s1_product_zero,
  output logic [6:0]        s1_addend_zero,
  output logic [5:0]        s1_subtract_region,
  output logic [3:0][10:0]  s1_exponent_a,
  output logic [3:0][10:0]  s1_exponent_b,
  output logic [3:0][10:0]  s1_exponent_addend,
  output logic [3:0]        s1_subtract,
  output logic [3:0]        s1_sign_product,
  output logic [3:0][4:0]   s1_special
);

  logic is_binary64;
  logic is_binary32;
  logic is_bf16;

  assign is_binary64 = in_format == 2'd0;
  assign is_binary32 = in_format == 2'd1;
  assign is_bf16 = in_format[1];

  // significand arrays of each operand (0 A, 1 B, 2 C), hidden bits included
  logic [2:0][63:0] operand;
  logic [2:0][52:0] significand;

  assign operand = {in_operand_c, in_operand_b, in_operand_a};

  for (genvar index = 0; index < 3; index++) begin : g_operand
    logic [63:0] x;
    logic [52:0] significand_binary64;
    logic [52:0] significand_binary32;
    logic [52:0] significand_bf16;

    assign x = operand[index];
    assign significand_binary64 = {|x[62:52], x[51:0]};
    assign significand_binary32 = {|x[62:55], x[54:32], 5'b00000, |x[30:23], x[22:0]};
    assign significand_bf16 = {6'b000000, |x[62:55], x[54:48], 5'b00000, |x[46:39], x[38:32], 5'b00000, |x[30:23],
                               x[22:16], 5'b00000, |x[14:7], x[6:0]};

    always_comb begin
      if (is_binary64) begin
        significand[index] = significand_binary64;
      end else if (is_binary32) begin
        significand[index] = significand_binary32;
      end else begin
        significand[index] = significand_bf16;
      end
    end
  end

  assign significand_a = significand[0];
  assign significand_b = significand[1];

  // addend at the top of each window (positions in aligner coordinates)
  logic [52:0] addend_high;
  logic [23:0] addend_middle;
  logic [7:0] addend_low;

  always_comb begin
    addend_high = '0;
    addend_middle = '0;
    addend_low = '0;
    if (is_binary64) begin
      addend_high = significand[2];
    end else if (is_binary32) begin
      addend_high[52:29] = significand[2][52:29];
      addend_middle = significand[2][23:0];
    end else begin
      addend_high[52:45] = significand[2][46:39];
      addend_high[24:17] = significand[2][33:26];
      addend_middle[23:16] = significand[2][20:13];
      addend_low = significand[2][7:0];
    end
  end

  // Alignment shift of the addend below the top of its window: exponent sum - addend exponent - bias
  // + p + 3. It is computed for each of seven field and format versions before the format is known,
  // so that the format's fanout stays off the exponent adders.
  function automatic int version_field_low(input int version);
    case (version)
      0: return 52;
      1, 3: return 23;
      2: return 7;
      4, 6: return 55;
      default: return 39;
    endcase
  endfunction

  function automatic int version_fraction_low(input int version);
    case (version)
      0, 1, 2: return 0;
      3: return 16;
      4, 5: return 32;
      default: return 48;
    endcase
  endfunction

  function automatic int version_format(input int version);
    case (version)
      0: return 0;
      1, 4: return 1;
      default: return 2;
    endcase
  endfunction

  logic [6:0][2:0][10:0] version_exponents;
  logic [6:0] version_subtract;
  logic [6:0] version_sign_product;
  logic [6:0][4:0] version_special;
  logic [6:0][7:0] version_shift;
  logic [6:0][10:0] version_shift_high;
  logic [6:0] version_product_zero;
  logic [6:0] version_addend_zero;

  for (genvar version = 0; version < 7; version++) begin : g_version
    localparam int FORMAT = version_format(version);
    localparam int FIELD_LOW = version_field_low(version);
    localparam int FIELD_WIDTH = (FORMAT == 0) ? 11 : 8;
    localparam int FRACTION_LOW = version_fraction_low(version);
    localparam int FRACTION_WIDTH = (FORMAT == 0) ? 52 : ((FORMAT == 1) ? 23 : 7);
    localparam logic [12:0] DIFFERENCE_OFFSET = (FORMAT == 0) ? 13'h1C39 : ((FORMAT == 1) ? 13'h1F9C : 13'h1F8C);
    logic [2:0][10:0] version_field;
    logic [2:0][10:0] version_exponent;
    logic [2:0] version_zero;
    logic [2:0] field_is_zero;
    logic [2:0] field_is_ones;
    logic [2:0] fraction_is_zero;
    logic [2:0] quiet;
    logic [2:0] sign;
    logic product_zero;

    for (genvar index = 0; index < 3; index++) begin : g_operand_field
      assign version_field[index] = 11'(operand[index][FIELD_LOW +: FIELD_WIDTH]);
      assign field_is_zero[index] = ~|version_field[index];
      assign field_is_ones[index] = &operand[index][FIELD_LOW +: FIELD_WIDTH];
      assign fraction_is_zero[index] = ~|operand[index][FRACTION_LOW +: FRACTION_WIDTH];
      assign quiet[index] = operand[index][FRACTION_LOW + FRACTION_WIDTH - 1];
      assign sign[index] = operand[index][FIELD_LOW + FIELD_WIDTH];
      assign version_zero[index] = field_is_zero[index] & fraction_is_zero[index];
      assign version_exponent[index] = {version_field[index][10:1], version_field[index][0] | field_is_zero[index]};
    end

    assign product_zero = version_zero[0] | version_zero[1];

    // classification and special results, also before the format is known
    logic [2:0] infinity;
    logic [2:0] nan;
    logic signaling;
    logic product_infinity;
    logic sign_product;
    logic sign_addend;
    logic subtract;
    logic invalid;

    assign infinity = field_is_ones & fraction_is_zero;
    assign nan = field_is_ones & ~fraction_is_zero;
    assign signaling = |(nan & ~quiet);
    assign sign_product = sign[0] ^ sign[1] ^ in_negate_product;
    assign sign_addend = sign[2] ^ in_negate_addend;
    assign subtract = sign_product ^ sign_addend;
    assign product_infinity = (infinity[0] | infinity[1]) & ~nan[0] & ~nan[1] & ~version_zero[0] & ~version_zero[1];
    assign invalid = signaling | (infinity[0] & version_zero[1]) | (infinity[1] & version_zero[0]) |
                     (product_infinity & infinity[2] & subtract);

    // special bits: invalid, infinity sign, infinity, NaN, a zero sum keeps the sign of two zero terms
    assign version_subtract[version] = subtract;
    assign version_sign_product[version] = sign_product;
    assign version_special[version] = {invalid, product_infinity ? sign_product : sign_addend, product_infinity | infinity[2],
                                       |nan | invalid, product_zero & version_zero[2] & ~subtract};

    // Difference a + b - c + offset on the raw fields, in two carry-save levels and one adder. A zero
    // field counts as one, and those late bits enter where they cost no depth: the addend's in the
    // first carry row, A's in the second, B's as the adder's carry in.
    logic [12:0] term_a;
    logic [12:0] term_b;
    logic [12:0] term_c;
    logic [12:0] save_sum;
    logic [12:0] save_carry;
    logic [12:0] merge_sum;
    logic [12:0] merge_carry;

    assign term_a = {2'b00, version_field[0]};
    assign term_b = {2'b00, version_field[1]};
    assign term_c = ~{2'b00, version_field[2]};
    assign save_sum = term_a ^ term_b ^ term_c;
    assign save_carry = {(term_a[11:0] & term_b[11:0]) | (term_a[11:0] & term_c[11:0]) | (term_b[11:0] & term_c[11:0]),
                         ~field_is_zero[2]};
    assign merge_sum = save_sum ^ save_carry ^ DIFFERENCE_OFFSET;
    assign merge_carry = {(save_sum[11:0] & save_carry[11:0]) | (save_sum[11:0] & DIFFERENCE_OFFSET[11:0]) |
                          (save_carry[11:0] & DIFFERENCE_OFFSET[11:0]), field_is_zero[0]};

    // Only the low eight bits are added here. The high bits stay in carry-save form with the carry
    // out of bit 7, and the aligner adds them in cycle 2, where they are needed late.
    logic [7:0] low_zero;
    logic [7:0] low_one;
    logic [7:0] low_carry_zero;
    logic [7:0] low_carry_one;
    logic [7:0] difference_low;
    logic difference_carry;

    vfma_prefix_adder #(
      .WIDTH  (8),
      .LEVELS (3)
    ) u_difference (
      .a             (merge_sum[7:0]),
      .b             (merge_carry[7:0]),
      .section_start (8'd1),
      .sum_zero      (low_zero),
      .sum_one       (low_one),
      .carry_zero    (low_carry_zero),
      .carry_one     (low_carry_one)
    );

    assign difference_low = field_is_zero[1] ? low_one : low_zero;
    assign difference_carry = field_is_zero[1] ? low_carry_one[7] : low_carry_zero[7];

    // The high difference bits and the zero flags go to the aligner, which decides in cycle 2
    // whether the addend stays in place or leaves the window (high part: carry, sum, carry in).
    // A zero exponent field counts as one.
    assign version_exponents[version] = version_exponent;
    assign version_shift[version] = difference_low;
    assign version_shift_high[version] = {merge_carry[12:8], merge_sum[12:8], difference_carry};
    assign version_product_zero[version] = product_zero;
    assign version_addend_zero[version] = version_zero[2];
  end

  // element values by format
  logic [3:0][2:0][10:0] exponent;
  logic [3:0] subtract;
  logic [3:0] sign_product;
  logic [3:0][4:0] special;
  logic [3:0][2:0] element_version;

  always_comb begin
    case (in_format)
      2'd0: element_version = {3'd6, 3'd5, 3'd3, 3'd0};
      2'd1: element_version = {3'd6, 3'd5, 3'd4, 3'd1};
      default: element_version = {3'd6, 3'd5, 3'd3, 3'd2};
    endcase
    for (int element = 0; element < 4; element++) begin
      exponent[element] = version_exponents[element_version[element]];
      subtract[element] = version_subtract[element_version[element]];
      sign_product[element] = version_sign_product[element_version[element]];
      special[element] = version_special[element_version[element]];
    end
  end

  // effective subtraction per aligner region, selected by format
  logic [5:0] region_subtract;

  always_comb begin
    region_subtract[0] = subtract[0];
    for (int region = 1; region < 3; region++) begin
      region_subtract[region] = is_bf16 ? subtract[1] : subtract[0];
    end
    for (int region = 3; region < 5; region++) begin
      region_subtract[region] = is_binary64 ? subtract[0] : (is_binary32 ? subtract[1] : subtract[2]);
    end
    region_subtract[5] = is_binary64 ? subtract[0] : (is_binary32 ? subtract[1] : subtract[3]);
  end

  // stage 1 registers
  logic [5:0] s1_subtract_copy;
  logic [52:0] s1_addend_high;
  logic [23:0] s1_addend_middle;
  logic [7:0] s1_addend_low;

  // Regions of one quarter carry equal values, so synthesis must be told to keep them apart
  (* keep *) always_ff @(posedge clock_s1) begin
    s1_subtract_copy <= region_subtract;
  end

  always_ff @(posedge clock_s1) begin
    s1_addend_high <= addend_high;
    s1_addend_middle <= addend_middle;
    s1_addend_low <= addend_low;
  end

  assign s1_subtract_region = s1_subtract_copy;
  assign s1_addend = {s1_addend_high, 34'd0, s1_addend_middle, 24'd0, s1_addend_low, 20'd0};

  // Alignment per version. Versions 0 to 2 belong to element 0, 3 and 4 to element 1, 5 to element 2
  // and 6 to element 3, so each is clocked with its element.
  for (genvar version = 0; version < 7; version++) begin : g_version_register
    logic version_clock;
    logic [7:0] s1_shift_version;
    logic [10:0] s1_shift_high_version;
    logic s1_product_zero_version;
    logic s1_addend_zero_version;

    if (version < 3) begin : g_clock_e0
      assign version_clock = clock_s1;
    end else if (version < 5) begin : g_clock_e1
      assign version_clock = clock_s1_e1;
    end else begin : g_clock_e23
      assign version_clock = clock_s1_e23;
    end

    always_ff @(posedge version_clock) begin
      s1_shift_version <= version_shift[version];
      s1_shift_high_version <= version_shift_high[version];
      s1_product_zero_version <= version_product_zero[version];
      s1_addend_zero_version <= version_addend_zero[version];
    end

    assign s1_shift[version] = s1_shift_version;
    assign s1_shift_high[version] = s1_shift_high_version;
    assign s1_product_zero[version] = s1_product_zero_version;
    assign s1_addend_zero[version] = s1_addend_zero_version;
  end

  // per element registers, elements 1 to 3 on their own gated clocks
  for (genvar element = 0; element < 4; element++) begin : g_element_register
    localparam int EXPONENT_BITS = (element == 0) ? 11 : 8;
    logic element_clock;

    if (element == 0) begin : g_clock_e0
      assign element_clock = clock_s1;
    end else if (element == 1) begin : g_clock_e1
      assign element_clock = clock_s1_e1;
    end else begin : g_clock_e23
      assign element_clock = clock_s1_e23;
    end

    logic [EXPONENT_BITS-1:0] s1_exponent_a_element;
    logic [EXPONENT_BITS-1:0] s1_exponent_b_element;
    logic [EXPONENT_BITS-1:0] s1_exponent_addend_element;
    logic s1_subtract_element;
    logic s1_sign_product_element;
    logic [4:0] s1_special_element;

    always_ff @(posedge element_clock) begin
      s1_exponent_a_element <= exponent[element][0][EXPONENT_BITS-1:0];
      s1_exponent_b_element <= exponent[element][1][EXPONENT_BITS-1:0];
      s1_exponent_addend_element <= exponent[element][2][EXPONENT_BITS-1:0];
      s1_subtract_element <= subtract[element];
      s1_sign_product_element <= sign_product[element];
      s1_special_element <= special[element];
    end

    assign s1_exponent_a[element] = 11'(s1_exponent_a_element);
    assign s1_exponent_b[element] = 11'(s1_exponent_b_element);
    assign s1_exponent_addend[element] = 11'(s1_exponent_addend_element);
    assign s1_subtract[element] = s1_subtract_element;
    assign s1_sign_product[element] = s1_sign_product_element;
    assign s1_special[element] = s1_special_element;
  end

endmodule
