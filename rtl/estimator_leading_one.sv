// Position of the highest set bit, as a tree of 2:1 choices (0 when no bit is set).
module estimator_leading_one #(
  parameter int WIDTH = 23,
  parameter int POSITION_WIDTH = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]          value,
  output logic                      found,
  output logic [POSITION_WIDTH-1:0] position
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int PADDED = 1 << LEVELS;

  // Level l has PADDED >> l nodes, each with a position of l bits
  for (genvar level = 0; level <= LEVELS; level++) begin : tree
    localparam int NODES = PADDED >> level;

    logic [NODES-1:0]  any_set;
    logic [LEVELS-1:0] where [NODES];

    if (level == 0) begin : leaves
      assign any_set = NODES'(value);
      for (genvar node = 0; node < NODES; node++) begin : leaf
        assign where[node] = '0;
      end
    end else begin : nodes
      // Each node takes the upper half when that holds a set bit
      for (genvar node = 0; node < NODES; node++) begin : pair
        assign any_set[node] = tree[level-1].any_set[2*node+1] | tree[level-1].any_set[2*node];
        assign where[node] = tree[level-1].any_set[2*node+1]
            ? (tree[level-1].where[2*node+1] | LEVELS'(1 << (level - 1)))
            : tree[level-1].where[2*node];
      end
    end
  end

  assign found = tree[LEVELS].any_set[0];
  assign position = POSITION_WIDTH'(tree[LEVELS].where[0]);

endmodule
