// Leading-zero count by a binary tree, most significant bit first
module vfma_leading_zeros #(
  parameter int WIDTH = 8,
  parameter int COUNT_WIDTH = 3
) (
  input  logic [WIDTH-1:0]       value,
  output logic [COUNT_WIDTH-1:0] count,
  output logic                   zero
);

  localparam int SIZE = 1 << COUNT_WIDTH;

  // An all-zero value counts WIDTH, because the padding below it is ones
  logic [SIZE-1:0] padded;

  if (SIZE > WIDTH) begin : g_pad
    assign padded = {value, {(SIZE - WIDTH){1'b1}}};
  end else begin : g_exact
    assign padded = value;
  end

  for (genvar level = 0; level <= COUNT_WIDTH; level++) begin : g_level
    localparam int NODES = SIZE >> level;
    logic [NODES-1:0] node_zero;
    logic [NODES-1:0][COUNT_WIDTH-1:0] node_count;

    if (level == 0) begin : g_leaf
      assign node_zero = ~padded;
      assign node_count = '0;
    end else begin : g_node
      for (genvar node = 0; node < NODES; node++) begin : g_pair
        logic upper_zero;
        logic [COUNT_WIDTH-1:0] upper_count;
        logic [COUNT_WIDTH-1:0] lower_count;
        assign upper_zero = g_level[level-1].node_zero[2*node+1];
        assign upper_count = g_level[level-1].node_count[2*node+1];
        assign lower_count = g_level[level-1].node_count[2*node];
        assign node_zero[node] = upper_zero & g_level[level-1].node_zero[2*node];
        always_comb begin
          node_count[node] = upper_zero ? lower_count : upper_count;
          node_count[node][level-1] = upper_zero;
        end
      end
    end
  end

  assign count = g_level[COUNT_WIDTH].node_count[0];
  assign zero = ~|value;

endmodule
