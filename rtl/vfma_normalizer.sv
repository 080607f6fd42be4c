// Normalizer of the lane tile (stage 4 counts, cycle 5).
// The anticipated counts are joined by format into a shift per region, registered at stage 4, and each
// element's sum is shifted left by its count. A count that fell one place short is corrected by taking
// the bits one place lower. A negative sum is inverted after the shift, so ones come in from below and
// the +1 of its two's complement stays below the window for the rounder.
module vfma_normalizer (
  input  logic              clock_s4,
  input  logic              clock_s4_e1,
  input  logic              clock_s4_e23,
  input  logic              clock_s5,
  input  logic              clock_s5_e1,
  input  logic              clock_s5_e23,
  input  logic [1:0]        s3_format,
  input  logic [4:0][1:0]   s4_format,
  input  logic [1:0][1:0][5:0] quarter_count,
  input  logic [1:0][6:0]   half_count,
  input  logic [1:0]        half_zero,
  input  logic [162:0]      s4_sum,
  input  logic [3:0]        s4_sign,
  input  logic [3:0]        negative,
  input  logic [3:0]        s4_sticky,
  input  logic [3:0][12:0]  s4_exponent,
  input  logic [3:0][4:0]   s4_special,
  output logic [52:0]       s5_significand,
  output logic [3:0]        s5_guard,
  output logic [3:0]        s5_round_bit,
  output logic [3:0]        s5_sticky,
  output logic [3:0][12:0]  s5_exponent,
  output logic [3:0]        s5_sign,
  output logic [3:0]        s5_negate,
  output logic [3:0][4:0]   s5_special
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

  // count per element and shift per region, from the anticipator counts by format (cycle 4)
  logic [7:0] global_count;
  logic [3:0][7:0] count;
  logic [5:0][7:0] region_count;

  assign global_count = half_zero[1] ? {1'b1, half_count[0]} : {1'b0, half_count[1]};

  always_comb begin
    case (s3_format)
      2'd0: count = {4{global_count}};
      2'd1: count = {8'(quarter_count[1][1]), 8'(quarter_count[1][0]), 8'(half_count[1]), 8'(half_count[0])};
      default: count = {8'(quarter_count[1][1]), 8'(quarter_count[1][0]), 8'(quarter_count[0][1]), 8'(quarter_count[0][0])};
    endcase
  end

  always_comb begin
    region_count[0] = count[0];
    region_count[1] = (s3_format == 2'd1) ? count[0] : count[1];
    region_count[2] = region_count[1];
    region_count[3] = (s3_format == 2'd1) ? count[1] : count[2];
    region_count[4] = region_count[3];
    region_count[5] = (s3_format == 2'd1) ? count[1] : count[3];
  end

  // Stage 4 counts and negation flags, one copy per shifter region, per element and per group of
  // inverted bits. Several copies carry equal values, so each is kept apart through synthesis.
  logic [5:0][7:0] s4_shift;
  logic [5:0][7:0] shift_near;
  logic [5:0][7:0] shift_far;
  logic [3:0][7:0] s4_count;
  logic [3:0] negate_binary64;
  logic [1:0] negate_binary32;
  logic [3:0] negate_bf16;

  for (genvar region = 0; region < 6; region++) begin : g_shift
    (* keep *) logic [7:0] s4_shift_region;

    always_ff @(posedge clock_s4) begin
      s4_shift_region <= region_count[region];
    end

    assign s4_shift[region] = s4_shift_region;
  end

  for (genvar copy = 0; copy < 4; copy++) begin : g_negate_binary64
    (* keep *) logic s4_negate;

    always_ff @(posedge clock_s4) begin
      s4_negate <= negative[0];
    end

    assign negate_binary64[copy] = s4_negate;
  end

  for (genvar element = 0; element < 4; element++) begin : g_count
    localparam int COUNT_BITS = (element == 0) ? 8 : ((element == 1) ? 7 : 5);
    logic element_clock;
    logic [COUNT_BITS-1:0] s4_count_element;
    (* keep *) logic s4_negate_bf16;

    if (element == 0) begin : g_clock_e0
      assign element_clock = clock_s4;
    end else if (element == 1) begin : g_clock_e1
      assign element_clock = clock_s4_e1;
    end else begin : g_clock_e23
      assign element_clock = clock_s4_e23;
    end

    always_ff @(posedge element_clock) begin
      s4_count_element <= count[element][COUNT_BITS-1:0];
      s4_negate_bf16 <= negative[element];
    end

    if (element < 2) begin : g_binary32
      (* keep *) logic s4_negate_binary32;

      always_ff @(posedge element_clock) begin
        s4_negate_binary32 <= negative[element];
      end

      assign negate_binary32[element] = s4_negate_binary32;
    end

    assign s4_count[element] = 8'(s4_count_element);
    assign negate_bf16[element] = s4_negate_bf16;
  end

  // quarter 1 joins quarter 0 and quarter 3 joins quarter 2 except in BF16, quarter 2 joins
  // quarter 1 in binary64 only
  for (genvar region = 0; region < 6; region++) begin : g_link
    if (region == 3 || region == 4) begin : g_join_binary64
      assign shift_near[region] = s4_shift[region] & {8{s4_format[3] == 2'd0}};
    end else begin : g_join_wide
      assign shift_near[region] = s4_shift[region] & {8{~s4_format[3][1]}};
    end
    assign shift_far[region] = s4_shift[region] & {8{s4_format[3] == 2'd0}};
  end

  // left shift by region, most significant count bit first
  logic [8:0][162:0] level_value;

  assign level_value[0] = s4_sum;

  for (genvar step = 0; step < 8; step++) begin : g_level
    localparam int LEVEL = 7 - step;
    for (genvar position = 0; position < 163; position++) begin : g_bit
      localparam int SOURCE = position - (1 << LEVEL);
      localparam int REGION = region_of(position);
      logic keep_bit;

      assign keep_bit = ~s4_shift[REGION][LEVEL] & level_value[step][position];

      if (SOURCE < 0) begin : g_fill
        assign level_value[step+1][position] = keep_bit;
      end else if (quarter_of(SOURCE) == quarter_of(position)) begin : g_same
        assign level_value[step+1][position] = s4_shift[REGION][LEVEL] ? level_value[step][SOURCE] : level_value[step][position];
      end else if (quarter_of(SOURCE) + 1 == quarter_of(position)) begin : g_near
        assign level_value[step+1][position] = shift_near[REGION][LEVEL] ? level_value[step][SOURCE] : keep_bit;
      end else begin : g_far
        assign level_value[step+1][position] = shift_far[REGION][LEVEL] ? level_value[step][SOURCE] : keep_bit;
      end
    end
  end

  logic [162:0] normalized;

  assign normalized = level_value[8];

  // one-bit correction and inversion per element: the top bit, then the kept, guard and round bits
  // taken one place lower where the top bit is clear
  // The shift stopped at the limit when it left the smallest normal exponent at the top, or when it
  // reached the bottom of the window, where the limit sits if the window holds no subnormal
  logic [3:0] at_limit;
  logic [3:0][12:0] exponent_shift;

  for (genvar element = 0; element < 4; element++) begin : g_limit
    logic [7:0] window_top;

    always_comb begin
      if (element == 0 && s4_format[4] == 2'd0) begin
        window_top = 8'd162;
      end else if (element < 2 && s4_format[4] == 2'd1) begin
        window_top = 8'd75;
      end else begin
        window_top = 8'd27;
      end
    end

    assign exponent_shift[element] = s4_exponent[element] - 13'(s4_count[element]);
    assign at_limit[element] = ($signed(exponent_shift[element]) <= 13'sd1) | (s4_count[element] == window_top);
  end

  logic correct_binary64;
  logic [54:0] window_binary64;
  logic [1:0] correct_binary32;
  logic [1:0][25:0] window_binary32;
  logic [3:0] correct_bf16;
  logic [3:0][9:0] window_bf16;

  assign correct_binary64 = ~(normalized[162] ^ negate_binary64[3]) & ~at_limit[0];

  for (genvar position = 0; position < 55; position++) begin : g_binary64
    assign window_binary64[position] = (correct_binary64 ? normalized[position+107] : normalized[position+108]) ^
                                       negate_binary64[position / 14];
  end

  for (genvar element = 0; element < 2; element++) begin : g_binary32
    localparam int TOP = (element == 0) ? 75 : 162;
    assign correct_binary32[element] = ~(normalized[TOP] ^ negate_binary32[element]) & ~at_limit[element];
    assign window_binary32[element] = (correct_binary32[element] ? normalized[TOP-1 -: 26] : normalized[TOP -: 26]) ^
                                      {26{negate_binary32[element]}};
  end

  for (genvar element = 0; element < 4; element++) begin : g_bf16
    localparam int TOP = (element == 0) ? 27 : ((element == 1) ? 75 : ((element == 2) ? 134 : 162));
    assign correct_bf16[element] = ~(normalized[TOP] ^ negate_bf16[element]) & ~at_limit[element];
    assign window_bf16[element] = (correct_bf16[element] ? normalized[TOP-1 -: 10] : normalized[TOP -: 10]) ^
                                  {10{negate_bf16[element]}};
  end

  // kept, guard and round bits by format
  logic [52:0] kept_binary64;
  logic [52:0] kept_binary32;
  logic [52:0] kept_bf16;
  logic [52:0] significand;
  logic [3:0] guard;
  logic [3:0] round_bit;
  logic [3:0] correct;

  assign kept_binary64 = window_binary64[54:2];
  assign kept_binary32 = {window_binary32[1][25:2], 5'd0, window_binary32[0][25:2]};
  assign kept_bf16 = {6'd0, window_bf16[3][9:2], 5'd0, window_bf16[2][9:2], 5'd0, window_bf16[1][9:2], 5'd0,
                      window_bf16[0][9:2]};

  for (genvar position = 0; position < 53; position++) begin : g_kept
    localparam int COPY = (position < 27) ? 1 : 2;
    always_comb begin
      case (s4_format[COPY])
        2'd0: significand[position] = kept_binary64[position];
        2'd1: significand[position] = kept_binary32[position];
        default: significand[position] = kept_bf16[position];
      endcase
    end
  end

  always_comb begin
    case (s4_format[0])
      2'd0: begin
        guard = {3'b000, window_binary64[1]};
        round_bit = {3'b000, window_binary64[0]};
        correct = {3'b000, correct_binary64};
      end
      2'd1: begin
        guard = {2'b00, window_binary32[1][1], window_binary32[0][1]};
        round_bit = {2'b00, window_binary32[1][0], window_binary32[0][0]};
        correct = {2'b00, correct_binary32};
      end
      default: begin
        guard = {window_bf16[3][1], window_bf16[2][1], window_bf16[1][1], window_bf16[0][1]};
        round_bit = {window_bf16[3][0], window_bf16[2][0], window_bf16[1][0], window_bf16[0][0]};
        correct = correct_bf16;
      end
    endcase
  end

  // trailing zeros per quarter, counted from the quarter's low bit
  logic [3:0][7:0] quarter_trailing;
  logic [3:0] trailing_zero;

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_trailing
    localparam int BASE = (quarter == 0) ? 0 : ((quarter == 1) ? 28 : ((quarter == 2) ? 76 : 135));
    localparam int WIDTH = (quarter == 0 || quarter == 3) ? 28 : ((quarter == 1) ? 48 : 59);
    localparam int COUNT_WIDTH = (quarter == 0 || quarter == 3) ? 5 : 6;
    logic [WIDTH-1:0] reversed;
    logic [COUNT_WIDTH-1:0] trailing_count;

    for (genvar position = 0; position < WIDTH; position++) begin : g_reverse
      assign reversed[position] = s4_sum[BASE+WIDTH-1-position];
    end

    vfma_leading_zeros #(
      .WIDTH       (WIDTH),
      .COUNT_WIDTH (COUNT_WIDTH)
    ) u_count (
      .value (reversed),
      .count (trailing_count),
      .zero  (trailing_zero[quarter])
    );

    assign quarter_trailing[quarter] = 8'(trailing_count);
  end

  // Sticky below the round bit: a one at or below window bit limit - shift. The limit carries the
  // zeros between a quarter's low bit and the element's window.
  logic [3:0][8:0] trailing;
  logic [3:0][8:0] limit;

  always_comb begin
    case (s4_format[4])
      2'd0: begin
        if (!trailing_zero[0]) begin
          trailing[0] = 9'(quarter_trailing[0]);
        end else if (!trailing_zero[1]) begin
          trailing[0] = 9'd28 + 9'(quarter_trailing[1]);
        end else if (!trailing_zero[2]) begin
          trailing[0] = 9'd76 + 9'(quarter_trailing[2]);
        end else begin
          trailing[0] = 9'd135 + 9'(quarter_trailing[3]);
        end
        limit[0] = 9'd107;
      end
      2'd1: begin
        trailing[0] = trailing_zero[0] ? 9'd28 + 9'(quarter_trailing[1]) : 9'(quarter_trailing[0]);
        limit[0] = 9'd49;
      end
      default: begin
        trailing[0] = 9'(quarter_trailing[0]);
        limit[0] = 9'd17;
      end
    endcase
    if (s4_format[4] == 2'd1) begin
      trailing[1] = trailing_zero[2] ? 9'd59 + 9'(quarter_trailing[3]) : 9'(quarter_trailing[2]);
      limit[1] = 9'd60;
    end else begin
      trailing[1] = 9'(quarter_trailing[1]);
      limit[1] = 9'd37;
    end
    trailing[2] = 9'(quarter_trailing[2]);
    limit[2] = 9'd48;
    trailing[3] = 9'(quarter_trailing[3]);
    limit[3] = 9'd17;
  end

  logic [3:0] sticky;
  logic [3:0][12:0] exponent;

  // the room below the limit is known before the correction settles
  for (genvar element = 0; element < 4; element++) begin : g_element
    logic signed [9:0] room;
    logic sticky_shift;
    logic sticky_corrected;
    assign room = $signed({1'b0, limit[element]}) - $signed({1'b0, trailing[element]});
    assign sticky_shift = room >= $signed({2'b00, s4_count[element]});
    assign sticky_corrected = room > $signed({2'b00, s4_count[element]});
    assign sticky[element] = s4_sticky[element] | (correct[element] ? sticky_corrected : sticky_shift);
    assign exponent[element] = correct[element] ? exponent_shift[element] - 13'd1 : exponent_shift[element];
  end

  // stage 5 registers
  always_ff @(posedge clock_s5) begin
    s5_significand <= significand;
  end

  for (genvar element = 0; element < 4; element++) begin : g_element_register
    localparam int EXPONENT_BITS = (element == 0) ? 13 : 10;
    logic element_clock;
    logic s5_guard_element;
    logic s5_round_bit_element;
    logic s5_sticky_element;
    logic [EXPONENT_BITS-1:0] s5_exponent_element;
    logic s5_sign_element;
    logic s5_negate_element;
    logic [4:0] s5_special_element;

    if (element == 0) begin : g_clock_e0
      assign element_clock = clock_s5;
    end else if (element == 1) begin : g_clock_e1
      assign element_clock = clock_s5_e1;
    end else begin : g_clock_e23
      assign element_clock = clock_s5_e23;
    end

    always_ff @(posedge element_clock) begin
      s5_guard_element <= guard[element];
      s5_round_bit_element <= round_bit[element];
      s5_sticky_element <= sticky[element];
      s5_exponent_element <= exponent[element][EXPONENT_BITS-1:0];
      s5_sign_element <= s4_sign[element];
      s5_negate_element <= negate_bf16[element];
      s5_special_element <= s4_special[element];
    end

    assign s5_guard[element] = s5_guard_element;
    assign s5_round_bit[element] = s5_round_bit_element;
    assign s5_sticky[element] = s5_sticky_element;
    assign s5_exponent[element] = 13'($signed(s5_exponent_element));
    assign s5_sign[element] = s5_sign_element;
    assign s5_negate[element] = s5_negate_element;
    assign s5_special[element] = s5_special_element;
  end

endmodule
