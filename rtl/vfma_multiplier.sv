// Partitioned radix-4 Booth multiplier of the lane tile, which also merges the aligned addend.
// B is recoded in cycle 1. In cycle 2 each of the 27 partial product rows is confined to the field of
// the element that owns its digit, and the rows and one constant row are compressed to nine. In cycle 3
// those nine rows and the addend are compressed to a sum and a carry row. Every compressor kills the
// carries that would cross a section boundary of the narrow formats, so each section adds up on its own.
module vfma_multiplier (
  input  logic         clock_s1,
  input  logic         clock_s2,
  input  logic         clock_s3,
  input  logic [1:0]   format,
  input  logic [52:0]  significand_a,
  input  logic [52:0]  significand_b,
  input  logic [107:0] addend_row,
  output logic [107:0] s3_sum_row,
  output logic [107:0] s3_carry_row
);

  localparam int ROWS = 27;
  localparam int ROW_BITS = 55;
  localparam int EARLY_LEVELS = 3;
  localparam int EARLY_COUNT = 9;
  localparam int LATE_LEVELS = 5;
  localparam int CONSTANT_COPIES = 4;
  localparam int MULTIPLICAND_COPIES = 2;

  // Field layout by format code (0 binary64, 1 binary32, 2 BF16)
  function automatic int field_count(input int code);
    if (code == 1) begin
      return 2;
    end
    if (code == 2) begin
      return 4;
    end
    return 1;
  endfunction

  function automatic int field_precision(input int code);
    if (code == 1) begin
      return 24;
    end
    if (code == 2) begin
      return 8;
    end
    return 53;
  endfunction

  function automatic int field_offset(input int code, input int field);
    if (code == 1) begin
      return 29 * field;
    end
    if (code == 2) begin
      return 13 * field;
    end
    return 0;
  endfunction

  // Row bit that holds the sign fix of a field's rows. Binary32 field 0 uses bit 25, the same bit as
  // BF16 field 1, so that the two formats need no separate gating region there.
  function automatic int field_top(input int code, input int field);
    if (field == field_count(code) - 1) begin
      return ROW_BITS - 1;
    end
    if (code == 1) begin
      return 25;
    end
    return 13 * field + 12;
  endfunction

  // Field that owns a Booth digit, or -1 for a digit made of gap bits only
  function automatic int digit_field(input int code, input int row);
    int owner;
    owner = -1;
    for (int field = 0; field < field_count(code); field++) begin
      if (2 * row + 1 >= field_offset(code, field) && 2 * row - 1 < field_offset(code, field) + field_precision(code)) begin
        owner = field;
      end
    end
    return owner;
  endfunction

  // Row bits that a row may drive in a format. A gap digit is zero, so its row needs no gating.
  function automatic logic [ROW_BITS-1:0] window_mask(input int code, input int row);
    logic [ROW_BITS-1:0] mask;
    int field;
    mask = '1;
    field = digit_field(code, row);
    if (field >= 0) begin
      for (int index = 0; index < ROW_BITS; index++) begin
        mask[index] = index >= field_offset(code, field) && index <= field_top(code, field);
      end
    end
    return mask;
  endfunction

  function automatic logic [ROW_BITS-1:0] top_mask(input int code, input int row);
    logic [ROW_BITS-1:0] mask;
    int field;
    mask = '0;
    field = digit_field(code, row);
    if (field >= 0) begin
      mask[field_top(code, field)] = 1'b1;
    end
    return mask;
  endfunction

  // Whether any of the first length row bits has the given region, coded as 2 * (enabled in
  // binary32) + (enabled in BF16)
  function automatic bit region_used(input int row, input int region, input int length);
    logic [ROW_BITS-1:0] binary32;
    logic [ROW_BITS-1:0] bf16;
    bit found;
    binary32 = window_mask(1, row);
    bf16 = window_mask(2, row);
    found = 1'b0;
    for (int index = 0; index < length; index++) begin
      if (2 * binary32[index] + bf16[index] == region) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  // Row bit of a row's hot one in a format, or -1 for a gap digit
  function automatic int hot_offset(input int code, input int row);
    if (digit_field(code, row) < 0) begin
      return -1;
    end
    return field_offset(code, digit_field(code, row));
  endfunction

  // Minus the weight of every sign-fix bit of a format, modulo each section
  function automatic logic [107:0] sign_constant(input int code);
    logic [107:0] constant_row;
    logic [107:0] weights;
    logic [107:0] section;
    int low;
    int high;
    constant_row = '0;
    for (int field = 0; field < field_count(code); field++) begin
      weights = '0;
      for (int row = 0; row < ROWS; row++) begin
        if (digit_field(code, row) == field && 2 + 2 * row + field_top(code, field) < 108) begin
          weights[2 + 2 * row + field_top(code, field)] = 1'b1;
        end
      end
      low = 2 * field_offset(code, field);
      high = (field == field_count(code) - 1) ? 107 : 2 * field_offset(code, field + 1) - 1;
      section = '0;
      for (int column = low; column <= high; column++) begin
        section[column] = 1'b1;
      end
      constant_row = constant_row | ((~weights + 108'd1) & section);
    end
    return constant_row;
  endfunction

  // Rows left after some levels of 3:2 compression, with the remainder of each level passed on
  function automatic int rows_after(input int count, input int levels);
    int left;
    left = count;
    for (int level = 0; level < levels; level++) begin
      left = 2 * (left / 3) + left % 3;
    end
    return left;
  endfunction

  localparam logic [107:0] CONSTANT_BINARY64 = sign_constant(0);
  localparam logic [107:0] CONSTANT_BINARY32 = sign_constant(1);
  localparam logic [107:0] CONSTANT_BF16 = sign_constant(2);

  logic [ROW_BITS-1:0]                        recode_bits;
  logic [ROWS-1:0]                            booth_one;
  logic [ROWS-1:0]                            booth_two;
  logic [ROWS-1:0]                            booth_negative;
  logic                                       is_binary64;
  logic                                       is_binary32;
  logic                                       is_bf16;
  logic [MULTIPLICAND_COPIES-1:0][52:0]       s1_multiplicand;
  logic [EARLY_LEVELS-1:0]                    s1_split_binary32;
  logic [EARLY_LEVELS-1:0]                    s1_split_bf16;
  logic [MULTIPLICAND_COPIES-1:0][ROW_BITS:0] multiplicand_row;
  logic [107:0]                               partial_rows [ROWS];
  logic [ROWS-2:0]                            hot_low;
  logic [107:0]                               hot_high_rows [ROWS];
  logic [107:0]                               hot_high;
  logic [107:0]                               constant_row;
  logic [107:0]                               s2_rows [EARLY_COUNT];
  logic                                       s2_split_binary32;
  logic                                       s2_split_bf16;

  // Booth recoding
  assign recode_bits = {1'b0, significand_b, 1'b0};

  for (genvar row = 0; row < ROWS; row++) begin : recode
    logic low;
    logic middle;
    logic high;

    assign low = recode_bits[2 * row];
    assign middle = recode_bits[2 * row + 1];
    assign high = recode_bits[2 * row + 2];
    assign booth_one[row] = middle ^ low;
    assign booth_two[row] = (high & ~middle & ~low) | (~high & middle & low);
    assign booth_negative[row] = high & ~(middle & low);
  end

  assign is_binary32 = format == 2'd1;
  assign is_bf16 = format == 2'd2;
  assign is_binary64 = ~(is_binary32 | is_bf16);

  // Stage 1
  // A is registered once for the low rows and once for the high rows, and the format once for
  // each compressor level and each quarter of the constant row. Synthesis must keep these copies
  // apart to hold every register under 64 loads.
  for (genvar copy = 0; copy < MULTIPLICAND_COPIES; copy++) begin : multiplicand_copy
    (* keep *) always_ff @(posedge clock_s1) begin
      s1_multiplicand[copy] <= significand_a;
    end

    assign multiplicand_row[copy] = {2'b00, s1_multiplicand[copy], 1'b0};
  end

  for (genvar level = 0; level < EARLY_LEVELS; level++) begin : split_format
    (* keep *) always_ff @(posedge clock_s1) begin
      s1_split_binary32[level] <= is_binary32;
      s1_split_bf16[level] <= is_bf16;
    end
  end

  // Partial product rows
  // A negative row is its inverted magnitude, a hot one at its lowest bit and an inverted sign bit at
  // the top of its field's window. The constant row then subtracts every sign bit's weight.
  for (genvar row = 0; row < ROWS; row++) begin : booth_row
    localparam logic [ROW_BITS-1:0] WINDOW_BINARY32 = window_mask(1, row);
    localparam logic [ROW_BITS-1:0] WINDOW_BF16 = window_mask(2, row);
    localparam logic [ROW_BITS-1:0] TOP_BINARY64 = top_mask(0, row);
    localparam logic [ROW_BITS-1:0] TOP_BINARY32 = top_mask(1, row);
    localparam logic [ROW_BITS-1:0] TOP_BF16 = top_mask(2, row);
    localparam int LENGTH = (106 - 2 * row < ROW_BITS) ? 106 - 2 * row : ROW_BITS;
    localparam int LOW_REGION = 2 * WINDOW_BINARY32[0] + WINDOW_BF16[0];
    localparam int COPY = row * MULTIPLICAND_COPIES / ROWS;

    logic [LENGTH-1:0] product_bits;
    logic [107:0]      hot_binary32_bit;
    logic [107:0]      hot_bf16_bit;

    // Digit copies, one per region of row bits that the same formats enable. Each copy is gated
    // by the format before the register, so no off-field product reaches the tree.
    for (genvar region = 0; region < 4; region++) begin : region_copy
      localparam bit IN_BINARY32 = region >= 2;
      localparam bit IN_BF16 = region % 2 == 1;

      if (region_used(row, region, LENGTH)) begin : used
        logic enable;
        logic s1_one;
        logic s1_two;
        logic s1_negative;

        assign enable = ~((is_binary32 & ~IN_BINARY32) | (is_bf16 & ~IN_BF16));

        always_ff @(posedge clock_s1) begin
          s1_one <= booth_one[row] & enable;
          s1_two <= booth_two[row] & enable;
          s1_negative <= booth_negative[row] & enable;
        end
      end
    end

    // Select and invert
    for (genvar column = 0; column < LENGTH; column++) begin : select
      localparam int REGION = 2 * WINDOW_BINARY32[column] + WINDOW_BF16[column];
      localparam bit SIGN_FIX = TOP_BINARY64[column] | TOP_BINARY32[column] | TOP_BF16[column];

      logic selected;

      assign selected = (region_copy[REGION].used.s1_one & multiplicand_row[COPY][column + 1])
                      | (region_copy[REGION].used.s1_two & multiplicand_row[COPY][column]);

      if (SIGN_FIX) begin : sign_fix
        logic flip;
        logic s1_inverted;

        assign flip = (is_binary64 & TOP_BINARY64[column]) | (is_binary32 & TOP_BINARY32[column]) | (is_bf16 & TOP_BF16[column]);

        always_ff @(posedge clock_s1) begin
          s1_inverted <= (booth_negative[row] & region_copy[REGION].used.enable) ^ flip;
        end

        assign product_bits[column] = selected ^ s1_inverted;
      end else begin : plain
        assign product_bits[column] = selected ^ region_copy[REGION].used.s1_negative;
      end
    end

    // Hot ones. A field at row bit 0 puts its hot one in the next row, any other field in the
    // constant row. The top digit is never negative.
    if (row < ROWS - 1) begin : hot_next
      assign hot_low[row] = region_copy[LOW_REGION].used.s1_negative;
    end

    if (row < ROWS - 1 && hot_offset(1, row) > 0) begin : hot_binary32
      logic s1_hot;

      always_ff @(posedge clock_s1) begin
        s1_hot <= booth_negative[row] & is_binary32;
      end

      assign hot_binary32_bit = 108'(s1_hot) << (2 + 2 * row + hot_offset(1, row));
    end else begin : no_hot_binary32
      assign hot_binary32_bit = '0;
    end

    if (row < ROWS - 1 && hot_offset(2, row) > 0) begin : hot_bf16
      logic s1_hot;

      always_ff @(posedge clock_s1) begin
        s1_hot <= booth_negative[row] & is_bf16;
      end

      assign hot_bf16_bit = 108'(s1_hot) << (2 + 2 * row + hot_offset(2, row));
    end else begin : no_hot_bf16
      assign hot_bf16_bit = '0;
    end

    assign hot_high_rows[row] = hot_binary32_bit | hot_bf16_bit;

    if (row == 0) begin : first
      assign partial_rows[row] = 108'(product_bits) << 2;
    end else begin : next
      assign partial_rows[row] = (108'(product_bits) << (2 + 2 * row)) | (108'(hot_low[row - 1]) << (2 * row));
    end
  end

  // Constant row
  always_comb begin
    hot_high = '0;
    for (int row = 0; row < ROWS; row++) begin
      hot_high = hot_high | hot_high_rows[row];
    end
  end

  // A hot one never meets a constant bit of its own format, so OR adds them.
  // A quarter whose bits of a narrow format equal those of binary64 needs no copy of that format.
  for (genvar copy = 0; copy < CONSTANT_COPIES; copy++) begin : constant_quarter
    localparam int LOW = 27 * copy;
    localparam logic [26:0] BINARY64_BITS = CONSTANT_BINARY64[LOW+26:LOW];
    localparam logic [26:0] BINARY32_BITS = CONSTANT_BINARY32[LOW+26:LOW];
    localparam logic [26:0] BF16_BITS = CONSTANT_BF16[LOW+26:LOW];

    logic binary32;
    logic bf16;
    logic binary64;

    if (BINARY32_BITS != BINARY64_BITS) begin : binary32_copy
      logic s1_binary32;

      (* keep *) always_ff @(posedge clock_s1) begin
        s1_binary32 <= is_binary32;
      end

      assign binary32 = s1_binary32;
    end else begin : binary32_as_binary64
      assign binary32 = 1'b0;
    end

    if (BF16_BITS != BINARY64_BITS) begin : bf16_copy
      logic s1_bf16;

      (* keep *) always_ff @(posedge clock_s1) begin
        s1_bf16 <= is_bf16;
      end

      assign bf16 = s1_bf16;
    end else begin : bf16_as_binary64
      assign bf16 = 1'b0;
    end

    assign binary64 = ~(binary32 | bf16);
    assign constant_row[LOW+26:LOW] = ({27{binary64}} & BINARY64_BITS)
                                    | ({27{binary32}} & BINARY32_BITS)
                                    | ({27{bf16}} & BF16_BITS)
                                    | hot_high[LOW+26:LOW];
  end

  // Early compressor levels, 28 rows to 19, 13 and 9
  for (genvar level = 0; level <= EARLY_LEVELS; level++) begin : early
    logic [107:0] rows [rows_after(ROWS + 1, level)];

    if (level == 0) begin : source
      for (genvar row = 0; row < ROWS; row++) begin : partial
        assign rows[row] = partial_rows[row];
      end
      assign rows[ROWS] = constant_row;
    end else begin : reduce
      localparam int COUNT = rows_after(ROWS + 1, level - 1);

      for (genvar group = 0; group < COUNT / 3; group++) begin : compress
        vfma_multiplier_compressor u_compressor (
          .row_a          (early[level-1].rows[3*group]),
          .row_b          (early[level-1].rows[3*group+1]),
          .row_c          (early[level-1].rows[3*group+2]),
          .split_binary32 (s1_split_binary32[level-1]),
          .split_bf16     (s1_split_bf16[level-1]),
          .sum_row        (rows[2*group]),
          .carry_row      (rows[2*group+1])
        );
      end
      for (genvar rest = 0; rest < COUNT % 3; rest++) begin : pass
        assign rows[2*(COUNT/3)+rest] = early[level-1].rows[3*(COUNT/3)+rest];
      end
    end
  end

  // Stage 2
  always_ff @(posedge clock_s2) begin
    for (int row = 0; row < EARLY_COUNT; row++) begin
      s2_rows[row] <= early[EARLY_LEVELS].rows[row];
    end
  end

  always_ff @(posedge clock_s2) begin
    s2_split_binary32 <= s1_split_binary32[EARLY_LEVELS-1];
    s2_split_bf16 <= s1_split_bf16[EARLY_LEVELS-1];
  end

  // Late compressor levels, the nine rows and the addend to 7, 5, 4, 3 and 2
  for (genvar level = 0; level <= LATE_LEVELS; level++) begin : late
    logic [107:0] rows [rows_after(EARLY_COUNT + 1, level)];

    if (level == 0) begin : source
      for (genvar row = 0; row < EARLY_COUNT; row++) begin : early_row
        assign rows[row] = s2_rows[row];
      end
      assign rows[EARLY_COUNT] = addend_row;
    end else begin : reduce
      localparam int COUNT = rows_after(EARLY_COUNT + 1, level - 1);

      for (genvar group = 0; group < COUNT / 3; group++) begin : compress
        vfma_multiplier_compressor u_compressor (
          .row_a          (late[level-1].rows[3*group]),
          .row_b          (late[level-1].rows[3*group+1]),
          .row_c          (late[level-1].rows[3*group+2]),
          .split_binary32 (s2_split_binary32),
          .split_bf16     (s2_split_bf16),
          .sum_row        (rows[2*group]),
          .carry_row      (rows[2*group+1])
        );
      end
      for (genvar rest = 0; rest < COUNT % 3; rest++) begin : pass
        assign rows[2*(COUNT/3)+rest] = late[level-1].rows[3*(COUNT/3)+rest];
      end
    end
  end

  // Stage 3
  always_ff @(posedge clock_s3) begin
    s3_sum_row <= late[LATE_LEVELS].rows[0];
    s3_carry_row <= late[LATE_LEVELS].rows[1];
  end

endmodule
