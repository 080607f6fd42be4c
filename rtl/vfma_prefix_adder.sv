// Sectioned parallel-prefix adder (Sklansky) with zero and with one carried into every section.
// A section start blocks the carry from the bit below it. Each prefix node keeps the carry generated
// in its range with zero carried in (generate), the same with one carried in at a section start inside
// the range (start generate), and whether a carry from below passes the whole range (propagate).
module vfma_prefix_adder #(
  parameter int WIDTH = 108,
  parameter int LEVELS = 7
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] section_start,
  output logic [WIDTH-1:0] sum_zero,
  output logic [WIDTH-1:0] sum_one,
  output logic [WIDTH-1:0] carry_zero,
  output logic [WIDTH-1:0] carry_one
);

  logic [WIDTH-1:0] half_sum;

  assign half_sum = a ^ b;

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [WIDTH-1:0] generate_zero;
    logic [WIDTH-1:0] generate_one;
    logic [WIDTH-1:0] propagate;

    if (level == 0) begin : g_leaf
      assign generate_zero = a & b;
      assign generate_one = half_sum & section_start;
      assign propagate = half_sum & ~section_start;
    end else begin : g_node
      for (genvar position = 0; position < WIDTH; position++) begin : g_bit
        localparam int LOWER = ((position >> (level - 1)) << (level - 1)) - 1;
        if (((position >> (level - 1)) & 1) == 1) begin : g_combine
          assign generate_zero[position] = g_level[level-1].generate_zero[position] |
                                           (g_level[level-1].propagate[position] & g_level[level-1].generate_zero[LOWER]);
          assign generate_one[position] = g_level[level-1].generate_one[position] |
                                          (g_level[level-1].propagate[position] & g_level[level-1].generate_one[LOWER]);
          assign propagate[position] = g_level[level-1].propagate[position] & g_level[level-1].propagate[LOWER];
        end else begin : g_pass
          assign generate_zero[position] = g_level[level-1].generate_zero[position];
          assign generate_one[position] = g_level[level-1].generate_one[position];
          assign propagate[position] = g_level[level-1].propagate[position];
        end
      end
    end
  end

  assign carry_zero = g_level[LEVELS].generate_zero;
  assign carry_one = g_level[LEVELS].generate_zero | g_level[LEVELS].generate_one;

  // carry into each bit: the section's own carry at a start, else the carry out of the bit below
  assign sum_zero[0] = half_sum[0];
  assign sum_one[0] = ~half_sum[0];

  for (genvar position = 1; position < WIDTH; position++) begin : g_sum
    assign sum_zero[position] = half_sum[position] ^ (~section_start[position] & carry_zero[position-1]);
    assign sum_one[position] = half_sum[position] ^ (section_start[position] | carry_one[position-1]);
  end

endmodule
