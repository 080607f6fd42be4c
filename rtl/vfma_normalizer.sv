// Normalizer of the lane tile (cycle 5).
// Each element's magnitude is shifted left by its leading-zero count, which puts the leading one, or
// the position of the smallest normal, at the top of the element's window. The shifter splits like the
// aligner and takes the count most significant bit first, so each level starts as soon as its count
// bit settles. Only the kept, guard and round bits leave the shifter; the sticky bit below them comes
// from a trailing-zero count of the unshifted magnitude compared with the shift.
module vfma_normalizer (
  input  logic              clock_s5,
  input  logic              clock_s5_e1,
  input  logic              clock_s5_e23,
  input  logic [4:0][1:0]   s4_format,
  input  logic [162:0]      s4_sum,
  input  logic [1:0][1:0][5:0] quarter_count,
  input  logic [1:0][6:0]   half_count,
  input  logic [1:0]        half_zero,
  input  logic [3:0]        s4_sign,
  input  logic [3:0]        s4_sticky,
  input  logic [3:0][12:0]  s4_exponent,
  input  logic [3:0][4:0]   s4_special,
  output logic [52:0]       s5_significand,
  output logic [3:0]        s5_guard,
  output logic [3:0]        s5_round_bit,
  output logic [3:0]        s5_sticky,
  output logic [3:0][12:0]  s5_exponent,
  output logic [3:0]        s5_sign,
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

  // shift per region, from the count of the element that owns it
  logic [7:0] global_count;
  logic [5:0][7:0] shift;
  logic [5:0][7:0] shift_near;
  logic [5:0][7:0] shift_far;
  logic [3:0][7:0] count;

  assign global_count = half_zero[1] ? {1'b1, half_count[0]} : {1'b0, half_count[1]};

  always_comb begin
    case (s4_format[0])
      2'd0: count = {4{global_count}};
      2'd1: count = {8'(quarter_count[1][1]), 8'(quarter_count[1][0]), 8'(half_count[1]), 8'(half_count[0])};
      default: count = {8'(quarter_count[1][1]), 8'(quarter_count[1][0]), 8'(quarter_count[0][1]), 8'(quarter_count[0][0])};
    endcase
  end

  always_comb begin
    shift[0] = count[0];
    shift[1] = (s4_format[0] == 2'd1) ? count[0] : count[1];
    shift[2] = shift[1];
    shift[3] = (s4_format[0] == 2'd1) ? count[1] : count[2];
    shift[4] = shift[3];
    shift[5] = (s4_format[0] == 2'd1) ? count[1] : count[3];
  end

  // quarter 1 joins quarter 0 and quarter 3 joins quarter 2 except in BF16, quarter 2 joins
  // quarter 1 in binary64 only
  for (genvar region = 0; region < 6; region++) begin : g_link
    if (region == 3 || region == 4) begin : g_join_binary64
      assign shift_near[region] = shift[region] & {8{s4_format[3] == 2'd0}};
    end else begin : g_join_wide
      assign shift_near[region] = shift[region] & {8{~s4_format[3][1]}};
    end
    assign shift_far[region] = shift[region] & {8{s4_format[3] == 2'd0}};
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

      assign keep_bit = ~shift[REGION][LEVEL] & level_value[step][position];

      if (SOURCE < 0) begin : g_fill
        assign level_value[step+1][position] = keep_bit;
      end else if (quarter_of(SOURCE) == quarter_of(position)) begin : g_same
        assign level_value[step+1][position] = shift[REGION][LEVEL] ? level_value[step][SOURCE] : level_value[step][position];
      end else if (quarter_of(SOURCE) + 1 == quarter_of(position)) begin : g_near
        assign level_value[step+1][position] = shift_near[REGION][LEVEL] ? level_value[step][SOURCE] : keep_bit;
      end else begin : g_far
        assign level_value[step+1][position] = shift_far[REGION][LEVEL] ? level_value[step][SOURCE] : keep_bit;
      end
    end
  end

  logic [162:0] normalized;

  assign normalized = level_value[8];

  // kept, guard and round bits by format
  logic [52:0] kept_binary64;
  logic [52:0] kept_binary32;
  logic [52:0] kept_bf16;
  logic [52:0] significand;
  logic [3:0] guard;
  logic [3:0] round_bit;

  assign kept_binary64 = normalized[162:110];
  assign kept_binary32 = {normalized[162:139], 5'd0, normalized[75:52]};
  assign kept_bf16 = {6'd0, normalized[162:155], 5'd0, normalized[134:127], 5'd0, normalized[75:68], 5'd0,
                      normalized[27:20]};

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
    case (s4_format[2])
      2'd0: begin
        guard = {3'b000, normalized[109]};
        round_bit = {3'b000, normalized[108]};
      end
      2'd1: begin
        guard = {2'b00, normalized[138], normalized[51]};
        round_bit = {2'b00, normalized[137], normalized[50]};
      end
      default: begin
        guard = {normalized[154], normalized[126], normalized[67], normalized[19]};
        round_bit = {normalized[153], normalized[125], normalized[66], normalized[18]};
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

  // the room below the limit is known before the count settles
  for (genvar element = 0; element < 4; element++) begin : g_element
    logic signed [9:0] room;
    assign room = $signed({1'b0, limit[element]}) - $signed({1'b0, trailing[element]});
    assign sticky[element] = s4_sticky[element] | (room >= $signed({2'b00, count[element]}));
    assign exponent[element] = s4_exponent[element] - 13'(count[element]);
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
      s5_special_element <= s4_special[element];
    end

    assign s5_guard[element] = s5_guard_element;
    assign s5_round_bit[element] = s5_round_bit_element;
    assign s5_sticky[element] = s5_sticky_element;
    assign s5_exponent[element] = 13'($signed(s5_exponent_element));
    assign s5_sign[element] = s5_sign_element;
    assign s5_special[element] = s5_special_element;
  end

endmodule
