// Leading-zero count of one half of the normalizer window (cycle 5).
// The magnitude is laid out for counting so that every element's window starts at the top of a
// power-of-two block: a 64-bit quarter per BF16 element, a 128-bit half per binary32 element, and
// both halves for binary64. The subnormal limit is folded into the string as a one, so a count never
// passes the smallest normal. Each half splits into two quarter counts and joins them into a half
// count, and the normalizer joins the halves for binary64. Because no block count is offset by a
// constant, the high count bits settle first and the normalizer shifts by them early.
module vfma_lza #(
  parameter bit UPPER = 1'b0
) (
  input  logic [1:0][1:0]  s4_format,
  input  logic [162:0]     s4_sum,
  input  logic [3:0][7:0]  s4_subnormal_position,
  input  logic [3:0]       s4_subnormal_valid,
  output logic [1:0][5:0]  quarter_count,
  output logic [6:0]       half_count,
  output logic             half_zero
);

  localparam int HALF_BASE = UPPER ? 128 : 0;

  // window base of each element in counting coordinates, by format
  function automatic int window_base(input int format_code, input int element);
    if (format_code == 0) begin
      return 93;
    end
    if (format_code == 1) begin
      return (element == 0) ? 52 : 180;
    end
    return 36 + 64 * element;
  endfunction

  // magnitude bit at a counting position, or -1 where the position is padding
  function automatic int source_bit(input int format_code, input int position);
    if (format_code == 0) begin
      return (position >= 93) ? position - 93 : -1;
    end
    if (format_code == 1) begin
      if (position >= 180) begin
        return position - 93;
      end
      if (position >= 52 && position < 128) begin
        return position - 52;
      end
      return -1;
    end
    if (position % 64 < 36) begin
      return -1;
    end
    case (position / 64)
      0: return position - 36;
      1: return position - 52;
      2: return position - 57;
      default: return position - 93;
    endcase
  endfunction

  // element that owns a counting position, by format
  function automatic int owner(input int format_code, input int position);
    if (format_code == 0) begin
      return 0;
    end
    if (format_code == 1) begin
      return position / 128;
    end
    return position / 64;
  endfunction

  // counting string with the subnormal limit folded in
  logic [127:0] count_string;

  for (genvar index = 0; index < 128; index++) begin : g_string
    localparam int POSITION = HALF_BASE + index;
    localparam int SOURCE0 = source_bit(0, POSITION);
    localparam int SOURCE1 = source_bit(1, POSITION);
    localparam int SOURCE2 = source_bit(2, POSITION);
    localparam int OWNER0 = owner(0, POSITION);
    localparam int OWNER1 = owner(1, POSITION);
    localparam int OWNER2 = owner(2, POSITION);
    localparam int LIMIT0 = POSITION - window_base(0, OWNER0);
    localparam int LIMIT1 = POSITION - window_base(1, OWNER1);
    localparam int LIMIT2 = POSITION - window_base(2, OWNER2);
    logic value_binary64;
    logic value_binary32;
    logic value_bf16;
    logic limit_binary64;
    logic limit_binary32;
    logic limit_bf16;

    if (SOURCE0 >= 0) begin : g_binary64
      assign value_binary64 = s4_sum[SOURCE0];
      assign limit_binary64 = s4_subnormal_valid[0] && s4_subnormal_position[0] == 8'(LIMIT0);
    end else begin : g_binary64_pad
      assign value_binary64 = 1'b0;
      assign limit_binary64 = 1'b0;
    end

    if (SOURCE1 >= 0) begin : g_binary32
      assign value_binary32 = s4_sum[SOURCE1];
      assign limit_binary32 = s4_subnormal_valid[OWNER1] && s4_subnormal_position[OWNER1] == 8'(LIMIT1);
    end else begin : g_binary32_pad
      assign value_binary32 = 1'b0;
      assign limit_binary32 = 1'b0;
    end

    if (SOURCE2 >= 0) begin : g_bf16
      assign value_bf16 = s4_sum[SOURCE2];
      assign limit_bf16 = s4_subnormal_valid[OWNER2] && s4_subnormal_position[OWNER2] == 8'(LIMIT2);
    end else begin : g_bf16_pad
      assign value_bf16 = 1'b0;
      assign limit_bf16 = 1'b0;
    end

    always_comb begin
      case (s4_format[index / 64])
        2'd0: count_string[index] = value_binary64 | limit_binary64;
        2'd1: count_string[index] = value_binary32 | limit_binary32;
        default: count_string[index] = value_bf16 | limit_bf16;
      endcase
    end
  end

  // two quarter counts joined into the half count
  logic [1:0] quarter_zero;

  vfma_leading_zeros #(
    .WIDTH       (64),
    .COUNT_WIDTH (6)
  ) u_count_low (
    .value (count_string[63:0]),
    .count (quarter_count[0]),
    .zero  (quarter_zero[0])
  );

  vfma_leading_zeros #(
    .WIDTH       (64),
    .COUNT_WIDTH (6)
  ) u_count_high (
    .value (count_string[127:64]),
    .count (quarter_count[1]),
    .zero  (quarter_zero[1])
  );

  assign half_count = quarter_zero[1] ? {1'b1, quarter_count[0]} : {1'b0, quarter_count[1]};
  assign half_zero = quarter_zero[1] & quarter_zero[0];

endmodule
