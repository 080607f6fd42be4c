// Leading-zero anticipator for one half of the counting string (cycle 4).
// The string is predicted from the adder's input rows beside the adder, so a count may fall one place
// short. The rows hold each section only modulo its width, which spoils the prediction at the top two
// bits of an element's adder part, so those two come from the adder's own sum bits. Each half splits
// into two quarter counts, and the normalizer joins the halves for binary64.
module vfma_lza #(
  parameter bit UPPER = 1'b0
) (
  input  logic [1:0][1:0]  s3_format,
  input  logic [107:0]     s3_sum_row,
  input  logic [107:0]     s3_carry_row,
  input  logic [107:0]     low_sum,
  input  logic [3:0]       carry_in,
  input  logic [3:0]       negative,
  input  logic [54:0]      upper_string,
  input  logic [3:0][7:0]  s3_subnormal_position,
  output logic [1:0][5:0]  quarter_count,
  output logic [6:0]       half_count,
  output logic             half_zero
);

  localparam int HALF_BASE = UPPER ? 128 : 0;

  function automatic int precision(input int format_code);
    if (format_code == 0) begin
      return 53;
    end
    if (format_code == 1) begin
      return 24;
    end
    return 8;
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

  // window bit at a counting position, or -1 on padding
  function automatic int window_bit(input int format_code, input int position);
    int base;
    if (format_code == 0) begin
      base = 93;
    end else if (format_code == 1) begin
      base = (position < 128) ? 52 : 180;
    end else begin
      base = 36 + 64 * (position / 64);
    end
    return (position >= base) ? position - base : -1;
  endfunction

  function automatic int section_low(input int format_code, input int element);
    if (format_code == 0) begin
      return 0;
    end
    if (format_code == 1) begin
      return 58 * element;
    end
    return 26 * element;
  endfunction

  function automatic int upper_low(input int format_code, input int element);
    if (format_code == 0) begin
      return 0;
    end
    if (format_code == 1) begin
      return 29 * element;
    end
    return 13 * element;
  endfunction

  // transfer, generate and zero of each row bit
  logic [107:0] transfer;
  logic [107:0] generate_bit;
  logic [107:0] zero_bit;

  assign transfer = s3_sum_row ^ s3_carry_row;
  assign generate_bit = s3_sum_row & s3_carry_row;
  assign zero_bit = ~s3_sum_row & ~s3_carry_row;

  // Anticipated digit at each adder bit from the row bits above and below. A section's bottom bit sees
  // the section's carry in as the bit below it.
  logic [106:1] digit;

  for (genvar position = 1; position < 107; position++) begin : g_digit
    assign digit[position] = transfer[position+1] ?
                             ((generate_bit[position] & ~zero_bit[position-1]) | (zero_bit[position] & ~generate_bit[position-1])) :
                             ((zero_bit[position] & ~zero_bit[position-1]) | (generate_bit[position] & ~generate_bit[position-1]));
  end

  // Counting string: the upper part, the exact two top adder bits, the anticipated digits below them,
  // and the subnormal limit as a one. The limit always lies inside the window, so no count passes it.
  logic [127:0] count_string;

  for (genvar index = 0; index < 128; index++) begin : g_string
    localparam int POSITION = HALF_BASE + index;
    logic [2:0] value;

    for (genvar format_code = 0; format_code < 3; format_code++) begin : g_format
      localparam int ELEMENT = owner(format_code, POSITION);
      localparam int BIT = window_bit(format_code, POSITION);
      localparam int WIDTH = 2 * precision(format_code) + 2;
      localparam int ADDER_BIT = section_low(format_code, ELEMENT) + BIT;
      localparam int UPPER_BIT = upper_low(format_code, ELEMENT) + BIT - WIDTH;
      logic string_bit;
      logic limit;

      if (BIT < 0) begin : g_pad
        assign string_bit = 1'b0;
        assign limit = 1'b0;
      end else begin : g_window
        assign limit = s3_subnormal_position[ELEMENT] == 8'(BIT);
        if (BIT >= WIDTH) begin : g_upper
          assign string_bit = upper_string[UPPER_BIT];
        end else if (BIT == WIDTH - 1) begin : g_top
          assign string_bit = negative[ELEMENT] ^ low_sum[ADDER_BIT];
        end else if (BIT == WIDTH - 2) begin : g_second
          assign string_bit = digit[ADDER_BIT] | (low_sum[ADDER_BIT] ^ low_sum[ADDER_BIT+1]);
        end else if (BIT == 0) begin : g_bottom
          assign string_bit = transfer[ADDER_BIT+1] ?
                              ((generate_bit[ADDER_BIT] & carry_in[ELEMENT]) | (zero_bit[ADDER_BIT] & ~carry_in[ELEMENT])) :
                              ((zero_bit[ADDER_BIT] & carry_in[ELEMENT]) | (generate_bit[ADDER_BIT] & ~carry_in[ELEMENT]));
        end else begin : g_inner
          assign string_bit = digit[ADDER_BIT];
        end
      end

      assign value[format_code] = string_bit | limit;
    end

    always_comb begin
      case (s3_format[index / 64])
        2'd0: count_string[index] = value[0];
        2'd1: count_string[index] = value[1];
        default: count_string[index] = value[2];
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
