// 3:2 row compressor of the multiplier tree, with carries killed at section boundaries
module vfma_multiplier_compressor (
  input  logic [107:0] row_a,
  input  logic [107:0] row_b,
  input  logic [107:0] row_c,
  input  logic         split_binary32,
  input  logic         split_bf16,
  output logic [107:0] sum_row,
  output logic [107:0] carry_row
);

  logic [106:0] majority;

  // Full adders
  for (genvar column = 0; column < 108; column++) begin : full_adder
    assign sum_row[column] = row_a[column] ^ row_b[column] ^ row_c[column];
    if (column < 107) begin : carry_out
      assign majority[column] = (row_a[column] & row_b[column]) | (row_a[column] & row_c[column]) | (row_b[column] & row_c[column]);
    end
  end

  // Carries one column up, the top one dropped
  assign carry_row[0] = 1'b0;
  for (genvar column = 1; column < 108; column++) begin : carry
    if (column == 58) begin : binary32_boundary
      assign carry_row[column] = majority[column - 1] & ~split_binary32;
    end else if (column == 26 || column == 52 || column == 78) begin : bf16_boundary
      assign carry_row[column] = majority[column - 1] & ~split_bf16;
    end else begin : interior
      assign carry_row[column] = majority[column - 1];
    end
  end

endmodule
