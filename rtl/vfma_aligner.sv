// Addend aligner of the lane tile (cycle 2).
// The addend sits at the top of its window and is shifted right by the amount of the element that
// owns the region, picked by format from the stage 1 amounts. A bit may come from the next quarter
// up only where the format joins the two quarters, so the shifter splits into one, two or four
// independent shifts. The window is then inverted for an effective subtraction and split into the
// low part for the multiplier and the upper part for the incrementer. Addend bits shifted below the
// window become a sticky bit by a trailing-zero compare.
module vfma_aligner (
  input  logic              clock_s2,
  input  logic              clock_s2_e1,
  input  logic              clock_s2_e23,
  input  logic [12:0][1:0]  s1_format,
  input  logic [162:0]      s1_addend,
  input  logic [6:0][7:0]   s1_shift,
  input  logic [6:0][10:0]  s1_shift_high,
  input  logic [6:0]        s1_product_zero,
  input  logic [6:0]        s1_addend_zero,
  input  logic [5:0]        s1_subtract_region,
  input  logic [3:0][10:0]  s1_exponent_a,
  input  logic [3:0][10:0]  s1_exponent_b,
  input  logic [3:0][10:0]  s1_exponent_addend,
  input  logic [3:0]        s1_subtract,
  input  logic [3:0]        s1_sign_product,
  input  logic [3:0][4:0]   s1_special,
  output logic [107:0]      s2_addend_low,
  output logic [54:0]       s2_addend_upper,
  output logic [3:0]        s2_sticky,
  output logic [3:0][11:0]  s2_exponent_product,
  output logic [3:0][10:0]  s2_exponent_addend,
  output logic [3:0]        s2_addend_dominant,
  output logic [3:0]        s2_subtract,
  output logic [3:0]        s2_sign_product,
  output logic [3:0][4:0]   s2_special
);

  function automatic int quarter_of(input int position);
    if (position < 28) begin
      return 0;
    end
    if (position < 76) begin
      return 1;
    end
    if (position < 135) begin
      return 2;
    end
    return 3;
  endfunction

  function automatic int region_of(input int position);
    if (position < 28) begin
      return 0;
    end
    if (position < 52) begin
      return 1;
    end
    if (position < 76) begin
      return 2;
    end
    if (position < 105) begin
      return 3;
    end
    if (position < 135) begin
      return 4;
    end
    return 5;
  endfunction

  // amounts of each element, by format
  logic [3:0][7:0] element_shift;
  logic [3:0][10:0] element_shift_partial;
  logic [3:0][4:0] element_shift_high;
  logic [3:0] element_product_zero;
  logic [3:0] element_addend_zero;
  logic [3:0][2:0] element_version;

  always_comb begin
    case (s1_format[6])
      2'd0: element_version = {3'd6, 3'd5, 3'd3, 3'd0};
      2'd1: element_version = {3'd6, 3'd5, 3'd4, 3'd1};
      default: element_version = {3'd6, 3'd5, 3'd3, 3'd2};
    endcase
    for (int element = 0; element < 4; element++) begin
      element_shift[element] = s1_shift[element_version[element]];
      element_shift_partial[element] = s1_shift_high[element_version[element]];
      element_product_zero[element] = s1_product_zero[element_version[element]];
      element_addend_zero[element] = s1_addend_zero[element_version[element]];
    end
  end

  // A zero product or a negative shift holds the addend in place. A zero addend or a shift of 256
  // or more clears the window; shifts from the window width up to 255 empty it by themselves.
  logic [3:0] hold;
  logic [3:0] clear;

  for (genvar element = 0; element < 4; element++) begin : g_range
    assign element_shift_high[element] = element_shift_partial[element][10:6] + element_shift_partial[element][5:1] +
                                         5'(element_shift_partial[element][0]);
    assign hold[element] = element_product_zero[element] |
                           (~element_addend_zero[element] & element_shift_high[element][4]);
    assign clear[element] = ~element_product_zero[element] &
                            (element_addend_zero[element] |
                             (~element_shift_high[element][4] & |element_shift_high[element][3:0]));
  end

  // shift selects per region: the version of each format, and whether the quarter above joins
  logic [5:0] region_hold;
  logic [5:0] region_clear;
  logic [5:0][7:0] shift;
  logic [5:0][7:0] shift_near;
  logic [5:0][7:0] shift_far;

  for (genvar region = 0; region < 6; region++) begin : g_region_select
    localparam int QUARTER = (region == 0) ? 0 : ((region < 3) ? 1 : ((region < 5) ? 2 : 3));
    localparam int OWNER_BINARY32 = (QUARTER < 2) ? 0 : 1;
    localparam int VERSION_BINARY32 = (QUARTER < 2) ? 1 : 4;
    localparam int VERSION_BF16 = (QUARTER == 0) ? 2 : ((QUARTER == 1) ? 3 : ((QUARTER == 2) ? 5 : 6));
    localparam bit JOIN_BINARY32 = QUARTER != 1;
    logic [1:0] format_code;

    assign format_code = s1_format[7 + region];

    always_comb begin
      shift_far[region] = '0;
      case (format_code)
        2'd0: begin
          region_hold[region] = hold[0];
          region_clear[region] = clear[0];
          shift[region] = s1_shift[0];
          shift_near[region] = s1_shift[0];
          shift_far[region] = s1_shift[0];
        end
        2'd1: begin
          region_hold[region] = hold[OWNER_BINARY32];
          region_clear[region] = clear[OWNER_BINARY32];
          shift[region] = s1_shift[VERSION_BINARY32];
          shift_near[region] = JOIN_BINARY32 ? s1_shift[VERSION_BINARY32] : 8'd0;
        end
        default: begin
          region_hold[region] = hold[QUARTER];
          region_clear[region] = clear[QUARTER];
          shift[region] = s1_shift[VERSION_BF16];
          shift_near[region] = 8'd0;
        end
      endcase
    end
  end

  // right shift by region
  logic [8:0][162:0] level_value;

  assign level_value[0] = s1_addend;

  for (genvar level = 0; level < 8; level++) begin : g_level
    for (genvar position = 0; position < 163; position++) begin : g_bit
      localparam int SOURCE = position + (1 << level);
      localparam int REGION = region_of(position);
      logic keep_bit;

      assign keep_bit = ~shift[REGION][level] & level_value[level][position];

      if (SOURCE > 162) begin : g_fill
        assign level_value[level+1][position] = keep_bit;
      end else if (quarter_of(SOURCE) == quarter_of(position)) begin : g_same
        assign level_value[level+1][position] = shift[REGION][level] ? level_value[level][SOURCE] : level_value[level][position];
      end else if (quarter_of(SOURCE) == quarter_of(position) + 1) begin : g_near
        assign level_value[level+1][position] = shift_near[REGION][level] ? level_value[level][SOURCE] : keep_bit;
      end else begin : g_far
        assign level_value[level+1][position] = shift_far[REGION][level] ? level_value[level][SOURCE] : keep_bit;
      end
    end
  end

  // inversion for an effective subtraction
  logic [162:0] window;

  for (genvar position = 0; position < 163; position++) begin : g_invert
    localparam int REGION = region_of(position);
    logic aligned;
    assign aligned = region_hold[REGION] ? s1_addend[position] : (level_value[8][position] & ~region_clear[REGION]);
    assign window[position] = aligned ^ s1_subtract_region[REGION];
  end

  // low part in adder coordinates and upper part in incrementer coordinates, by format
  logic [107:0] low_binary64;
  logic [107:0] low_binary32;
  logic [107:0] low_bf16;
  logic [54:0] upper_binary64;
  logic [54:0] upper_binary32;
  logic [54:0] upper_bf16;
  logic [107:0] addend_low;
  logic [54:0] addend_upper;

  assign low_binary64 = window[107:0];
  assign low_binary32 = {window[136:87], 8'd0, window[49:0]};
  assign low_bf16 = {12'd0, window[152:135], 8'd0, window[124:107], 8'd0, window[65:48], 8'd0, window[17:0]};
  assign upper_binary64 = window[162:108];
  assign upper_binary32 = {window[162:137], 3'd0, window[75:50]};
  assign upper_bf16 = {6'd0, window[162:153], 3'd0, window[134:125], 3'd0, window[75:66], 3'd0, window[27:18]};

  for (genvar position = 0; position < 108; position++) begin : g_low
    localparam int COPY = position / 27;
    always_comb begin
      case (s1_format[COPY])
        2'd0: addend_low[position] = low_binary64[position];
        2'd1: addend_low[position] = low_binary32[position];
        default: addend_low[position] = low_bf16[position];
      endcase
    end
  end

  for (genvar position = 0; position < 55; position++) begin : g_upper
    localparam int COPY = 4 + position / 28;
    always_comb begin
      case (s1_format[COPY])
        2'd0: addend_upper[position] = upper_binary64[position];
        2'd1: addend_upper[position] = upper_binary32[position];
        default: addend_upper[position] = upper_bf16[position];
      endcase
    end
  end

  // addend significand of each element, for the sticky compare
  logic [3:0][52:0] addend_significand;
  logic [3:0] sticky;

  always_comb begin
    case (s1_format[6])
      2'd0: addend_significand[0] = s1_addend[162:110];
      2'd1: addend_significand[0] = {29'd0, s1_addend[75:52]};
      default: addend_significand[0] = {45'd0, s1_addend[27:20]};
    endcase
    if (s1_format[6] == 2'd1) begin
      addend_significand[1] = {29'd0, s1_addend[162:139]};
    end else begin
      addend_significand[1] = {45'd0, s1_addend[75:68]};
    end
    addend_significand[2] = {45'd0, s1_addend[134:127]};
    addend_significand[3] = {45'd0, s1_addend[162:155]};
  end

  // An addend bit i of a p-bit element leaves the window when i < shift - 2p - 4
  for (genvar element = 0; element < 4; element++) begin : g_sticky
    localparam int WIDTH = (element == 0) ? 53 : ((element == 1) ? 24 : 8);
    localparam int COUNT_WIDTH = (element == 0) ? 6 : ((element == 1) ? 5 : 3);
    logic [WIDTH-1:0] reversed;
    logic [COUNT_WIDTH-1:0] trailing_zeros;
    logic all_zero;
    logic [7:0] window_low;

    always_comb begin
      if (element == 0 && s1_format[6] == 2'd0) begin
        window_low = 8'd110;
      end else if (element < 2 && s1_format[6] == 2'd1) begin
        window_low = 8'd52;
      end else begin
        window_low = 8'd20;
      end
    end

    for (genvar position = 0; position < WIDTH; position++) begin : g_reverse
      assign reversed[position] = addend_significand[element][WIDTH-1-position];
    end

    vfma_leading_zeros #(
      .WIDTH       (WIDTH),
      .COUNT_WIDTH (COUNT_WIDTH)
    ) u_trailing_zeros (
      .value (reversed),
      .count (trailing_zeros),
      .zero  (all_zero)
    );

    assign sticky[element] = ~all_zero & (clear[element] |
                                          (~hold[element] & (8'(trailing_zeros) + window_low < element_shift[element])));
  end

  // product exponent
  logic [3:0][11:0] exponent_product;

  for (genvar element = 0; element < 4; element++) begin : g_exponent
    assign exponent_product[element] = {1'b0, s1_exponent_a[element]} + {1'b0, s1_exponent_b[element]};
  end

  // stage 2 registers
  always_ff @(posedge clock_s2) begin
    s2_addend_low <= addend_low;
    s2_addend_upper <= addend_upper;
  end

  for (genvar element = 0; element < 4; element++) begin : g_element_register
    localparam int EXPONENT_BITS = (element == 0) ? 11 : 8;
    logic element_clock;

    if (element == 0) begin : g_clock_e0
      assign element_clock = clock_s2;
    end else if (element == 1) begin : g_clock_e1
      assign element_clock = clock_s2_e1;
    end else begin : g_clock_e23
      assign element_clock = clock_s2_e23;
    end

    logic s2_sticky_element;
    logic [EXPONENT_BITS:0] s2_exponent_product_element;
    logic [EXPONENT_BITS-1:0] s2_exponent_addend_element;
    logic s2_addend_dominant_element;
    logic s2_subtract_element;
    logic s2_sign_product_element;
    logic [4:0] s2_special_element;

    always_ff @(posedge element_clock) begin
      s2_sticky_element <= sticky[element];
      s2_exponent_product_element <= exponent_product[element][EXPONENT_BITS:0];
      s2_exponent_addend_element <= s1_exponent_addend[element][EXPONENT_BITS-1:0];
      s2_addend_dominant_element <= hold[element];
      s2_subtract_element <= s1_subtract[element];
      s2_sign_product_element <= s1_sign_product[element];
      s2_special_element <= s1_special[element];
    end

    assign s2_sticky[element] = s2_sticky_element;
    assign s2_exponent_product[element] = 12'(s2_exponent_product_element);
    assign s2_exponent_addend[element] = 11'(s2_exponent_addend_element);
    assign s2_addend_dominant[element] = s2_addend_dominant_element;
    assign s2_subtract[element] = s2_subtract_element;
    assign s2_sign_product[element] = s2_sign_product_element;
    assign s2_special[element] = s2_special_element;
  end

endmodule
