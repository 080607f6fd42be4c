// Rounder, flags, special results and pack of the lane tile (cycle 6).
// One sectioned incrementer serves rounding and the negation of a negative sum. The normalizer hands
// over the inverted sum, whose missing +1 sits below the round bit and reaches the kept bits only as a
// carry, in place of a rounding increment. NaN, infinity, overflow and exact zero results replace the
// rounded value, and slots that the format leaves unused are zero.
module vfma_rounder (
  input  logic              clock_s6,
  input  logic [3:0][1:0]   s5_format,
  input  logic [3:0][1:0]   s5_round,
  input  logic [52:0]       s5_significand,
  input  logic [3:0]        s5_guard,
  input  logic [3:0]        s5_round_bit,
  input  logic [3:0]        s5_sticky,
  input  logic [3:0][12:0]  s5_exponent,
  input  logic [3:0]        s5_sign,
  input  logic [3:0]        s5_negate,
  input  logic [3:0][4:0]   s5_special,
  output logic [63:0]       s6_result,
  output logic [19:0]       s6_flags
);

  localparam logic [1:0] NEAREST_EVEN = 2'd0;
  localparam logic [1:0] TOWARD_ZERO = 2'd1;
  localparam logic [1:0] TOWARD_MINUS = 2'd2;

  // rounding decision per element
  logic [3:0] increment;
  logic [3:0] inexact;
  logic [3:0] tiny;
  logic [3:0] exact_zero;

  for (genvar element = 0; element < 4; element++) begin : g_decision
    logic [52:0] kept;
    logic lowest;
    logic hidden;
    logic below_hidden;
    logic below_ones;
    logic sticky_guard;
    logic round_up;
    logic round_up_finer;
    logic complete;
    logic guard_bit;
    logic round_bit;
    logic negate_carry;
    logic [1:0] mode;

    assign mode = s5_round[element];

    // kept bits right-justified, by the element's precision
    always_comb begin
      kept = '0;
      if (element == 0 && s5_format[0] == 2'd0) begin
        kept = s5_significand;
      end else if (element < 2 && s5_format[element] == 2'd1) begin
        kept[23:0] = (element == 0) ? s5_significand[23:0] : s5_significand[52:29];
      end else begin
        kept[7:0] = s5_significand[13*element+7 -: 8];
      end
    end

    always_comb begin
      if (element == 0 && s5_format[0] == 2'd0) begin
        hidden = kept[52];
        below_hidden = kept[51];
        below_ones = &kept[50:0];
      end else if (element < 2 && s5_format[element] == 2'd1) begin
        hidden = kept[23];
        below_hidden = kept[22];
        below_ones = &kept[21:0];
      end else begin
        hidden = kept[7];
        below_hidden = kept[6];
        below_ones = &kept[5:0];
      end
    end

    // With every bit below the round bit set, the +1 of a negative sum reaches the round bit
    assign complete = s5_negate[element] & ~s5_sticky[element];
    assign guard_bit = s5_guard[element] ^ (complete & s5_round_bit[element]);
    assign round_bit = s5_round_bit[element] ^ complete;
    assign negate_carry = complete & s5_guard[element] & s5_round_bit[element];

    assign lowest = kept[0];
    assign sticky_guard = round_bit | s5_sticky[element];
    assign inexact[element] = guard_bit | sticky_guard;

    always_comb begin
      case (mode)
        NEAREST_EVEN: begin
          round_up = guard_bit & (sticky_guard | lowest);
          round_up_finer = round_bit & (s5_sticky[element] | guard_bit);
        end
        TOWARD_ZERO: begin
          round_up = 1'b0;
          round_up_finer = 1'b0;
        end
        TOWARD_MINUS: begin
          round_up = s5_sign[element] & inexact[element];
          round_up_finer = s5_sign[element] & sticky_guard;
        end
        default: begin
          round_up = ~s5_sign[element] & inexact[element];
          round_up_finer = ~s5_sign[element] & sticky_guard;
        end
      endcase
    end

    assign increment[element] = round_up | negate_carry;

    // Tiny unless the value rounded to full precision at an unbounded exponent reaches the smallest
    // normal, which needs every kept bit below the hidden one and the guard bit set
    assign tiny[element] = ~hidden & ~(below_hidden & below_ones & guard_bit & round_up_finer);
    assign exact_zero[element] = ~|kept & ~inexact[element] & ~negate_carry;
  end

  // shared incrementer: each section plus one, taken where the element rounds up
  logic [52:0] section_start;
  logic [52:0] plus_one;
  logic [52:0] plus_one_carry;
  logic [52:0] rounded;
  logic [3:0] carry_out;

  always_comb begin
    section_start = 53'd1;
    case (s5_format[0])
      2'd0: carry_out = {3'b000, plus_one_carry[52]};
      2'd1: begin
        section_start[29] = 1'b1;
        carry_out = {2'b00, plus_one_carry[52], plus_one_carry[23]};
      end
      default: begin
        section_start[13] = 1'b1;
        section_start[26] = 1'b1;
        section_start[39] = 1'b1;
        carry_out = {plus_one_carry[46], plus_one_carry[33], plus_one_carry[20], plus_one_carry[7]};
      end
    endcase
  end

  vfma_prefix_adder #(
    .WIDTH  (53),
    .LEVELS (6)
  ) u_increment (
    .a             (s5_significand),
    .b             (53'd0),
    .section_start (section_start),
    .sum_zero      (),
    .sum_one       (plus_one),
    .carry_zero    (),
    .carry_one     (plus_one_carry)
  );

  for (genvar position = 0; position < 53; position++) begin : g_round
    localparam int OWNER_BINARY32 = (position < 29) ? 0 : 1;
    localparam int OWNER_BF16 = (position < 39) ? position / 13 : 3;
    logic select;
    always_comb begin
      case (s5_format[3])
        2'd0: select = increment[0];
        2'd1: select = increment[OWNER_BINARY32];
        default: select = increment[OWNER_BF16];
      endcase
    end
    assign rounded[position] = select ? plus_one[position] : s5_significand[position];
  end

  // exponent adjust, overflow and pack per element
  logic [3:0][63:0] element_bits;
  logic [3:0][4:0] element_flags;

  for (genvar element = 0; element < 4; element++) begin : g_pack
    logic wide;
    logic single;
    logic carry;
    logic [52:0] fraction;
    logic hidden_rounded;
    logic [12:0] exponent_plus_one;
    logic [12:0] exponent_rounded;
    logic at_maximum;
    logic below_maximum;
    logic overflow;
    logic to_infinity;
    logic [1:0] mode;
    logic sign;

    assign wide = element == 0 && s5_format[element] == 2'd0;
    assign single = element < 2 && s5_format[element] == 2'd1;
    assign mode = s5_round[element];
    assign carry = increment[element] & carry_out[element];

    always_comb begin
      fraction = '0;
      if (wide) begin
        hidden_rounded = rounded[52];
        fraction[51:0] = rounded[51:0];
      end else if (single) begin
        hidden_rounded = (element == 0) ? rounded[23] : rounded[52];
        fraction[22:0] = (element == 0) ? rounded[22:0] : rounded[51:29];
      end else begin
        hidden_rounded = rounded[13*element+7];
        fraction[6:0] = rounded[13*element+6 -: 7];
      end
    end

    // the exponent conditions are ready before the carry out of the significand
    assign exponent_plus_one = s5_exponent[element] + 13'd1;
    assign exponent_rounded = carry ? exponent_plus_one : s5_exponent[element];
    assign at_maximum = $signed(s5_exponent[element]) >= (wide ? 13'sd2047 : 13'sd255);
    assign below_maximum = $signed(s5_exponent[element]) >= (wide ? 13'sd2046 : 13'sd254);
    assign overflow = carry ? below_maximum : (hidden_rounded & at_maximum);

    assign to_infinity = (mode == NEAREST_EVEN) | (mode == TOWARD_MINUS && s5_sign[element]) |
                         (mode == 2'd3 && !s5_sign[element]);

    always_comb begin
      sign = s5_sign[element];
      element_bits[element] = '0;
      element_flags[element] = '0;
      if (s5_special[element][1]) begin
        sign = 1'b0;
        element_bits[element] = wide ? 64'h7FF8000000000000 : (single ? 64'h7FC00000 : 64'h7FC0);
        element_flags[element] = {s5_special[element][4], 4'b0000};
      end else if (s5_special[element][2]) begin
        sign = s5_special[element][3];
        element_bits[element] = wide ? 64'h7FF0000000000000 : (single ? 64'h7F800000 : 64'h7F80);
      end else if (exact_zero[element]) begin
        sign = s5_special[element][0] ? s5_sign[element] : (mode == TOWARD_MINUS);
      end else if (overflow) begin
        if (to_infinity) begin
          element_bits[element] = wide ? 64'h7FF0000000000000 : (single ? 64'h7F800000 : 64'h7F80);
        end else begin
          element_bits[element] = wide ? 64'h7FEFFFFFFFFFFFFF : (single ? 64'h7F7FFFFF : 64'h7F7F);
        end
        element_flags[element] = 5'b00101;
      end else begin
        if (wide) begin
          element_bits[element][62:52] = (hidden_rounded | carry) ? exponent_rounded[10:0] : 11'd0;
          element_bits[element][51:0] = fraction[51:0];
        end else if (single) begin
          element_bits[element][30:23] = (hidden_rounded | carry) ? exponent_rounded[7:0] : 8'd0;
          element_bits[element][22:0] = fraction[22:0];
        end else begin
          element_bits[element][14:7] = (hidden_rounded | carry) ? exponent_rounded[7:0] : 8'd0;
          element_bits[element][6:0] = fraction[6:0];
        end
        element_flags[element] = {3'b000, tiny[element] & inexact[element], inexact[element]};
      end
      if (wide) begin
        element_bits[element][63] = sign;
      end else if (single) begin
        element_bits[element][31] = sign;
      end else begin
        element_bits[element][15] = sign;
      end
    end
  end

  // pack, with the unused slots of the format cleared
  logic [63:0] result;
  logic [19:0] flags;

  always_comb begin
    case (s5_format[2])
      2'd0: begin
        result = element_bits[0];
        flags = {15'd0, element_flags[0]};
      end
      2'd1: begin
        result = {element_bits[1][31:0], element_bits[0][31:0]};
        flags = {10'd0, element_flags[1], element_flags[0]};
      end
      default: begin
        result = {element_bits[3][15:0], element_bits[2][15:0], element_bits[1][15:0], element_bits[0][15:0]};
        flags = {element_flags[3], element_flags[2], element_flags[1], element_flags[0]};
      end
    endcase
  end

  // stage 6 registers
  always_ff @(posedge clock_s6) begin
    s6_result <= result;
    s6_flags <= flags;
  end

endmodule
