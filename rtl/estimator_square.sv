// Square of a signed sample as a carry-save pair one register stage after the sample.
// The square needs each bit product x_i x_j (i < j) once, at 2**(i + j + 1), beside x_i at 2**(2i).
// Row i holds those of bit i, and row i + WIDTH / 2 + 1 fits into the gaps of row i, so about
// WIDTH / 2 rows go to the full adders, which reduce them to two. The pair sums to the square modulo
// 2**SUM_WIDTH.
module estimator_square #(
  parameter int WIDTH = 16,
  parameter int SUM_WIDTH = 2 * WIDTH + 1
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] x,
  output logic [SUM_WIDTH-1:0]    sum_row,
  output logic [SUM_WIDTH-1:1]    carry_row
);

  // Row i + ROWS goes into the gaps of row i
  localparam int ROWS = WIDTH / 2 + 1;

  function automatic int rows_after(input int rows, input int level);
    int count;
    count = rows;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int levels_for(input int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_for(ROWS);

  // Bit rows before folding. The sign bit has weight -2**(WIDTH-1), so its products with the other
  // bits are subtracted: each goes in inverted, and the sum of the -2**(i + WIDTH) that this leaves
  // is 2**WIDTH - 2**(2 WIDTH - 1).
  logic [SUM_WIDTH-1:0] bit_row [WIDTH-1];

  for (genvar i = 0; i < WIDTH - 1; i++) begin : bit_rows
    logic [SUM_WIDTH-1:0] products;

    for (genvar j = 0; j < SUM_WIDTH; j++) begin : position
      if (j == 2 * i) begin : diagonal
        assign products[j] = x[i];
      end else if (j > 2 * i + 1 && j < i + WIDTH) begin : pair
        assign products[j] = x[i] & x[j-i-1];
      end else if (j == i + WIDTH) begin : sign
        assign products[j] = !(x[i] & x[WIDTH-1]);
      end else begin : empty
        assign products[j] = 1'b0;
      end
    end

    assign bit_row[i] = products;
  end

  // Folded rows. The sign bit's own square x[WIDTH-1] * 2**(2 WIDTH - 2) and the ones of
  // -2**(2 WIDTH - 1) go above row 0. The term 2**WIDTH of the constant needs a free place in its
  // column: with WIDTH odd that is the gap of row (WIDTH - 1) / 2, and with WIDTH even row 0 takes
  // !p + 1 = 2 - p for its inverted product p at 2**WIDTH, as p there and !p one place up.
  logic [SUM_WIDTH-1:0] upper_ones;
  logic [SUM_WIDTH-1:0] first_row;
  logic [SUM_WIDTH-1:0] folded [ROWS];

  assign upper_ones = ~(SUM_WIDTH'(1) << (2 * WIDTH - 1)) + SUM_WIDTH'(1);

  if (WIDTH % 2 == 0) begin : even_width
    logic first_sign_product;

    assign first_sign_product = x[0] & x[WIDTH-1];
    assign first_row = (bit_row[0] & ~(SUM_WIDTH'(1) << WIDTH))
        | (SUM_WIDTH'(first_sign_product) << WIDTH)
        | (SUM_WIDTH'(!first_sign_product) << (WIDTH + 1));
  end else begin : odd_width
    assign first_row = bit_row[0];
  end

  for (genvar i = 0; i < ROWS; i++) begin : fold
    logic [SUM_WIDTH-1:0] own;
    logic [SUM_WIDTH-1:0] upper;
    logic [SUM_WIDTH-1:0] extra;

    if (i == 0) begin : first
      assign own = first_row;
      assign extra = upper_ones | (SUM_WIDTH'(x[WIDTH-1]) << (2 * WIDTH - 2));
    end else if (WIDTH % 2 == 1 && i == (WIDTH - 1) / 2) begin : constant_place
      assign own = bit_row[i];
      assign extra = SUM_WIDTH'(1) << WIDTH;
    end else begin : plain
      assign own = bit_row[i];
      assign extra = '0;
    end

    if (i + ROWS < WIDTH - 1) begin : joined
      assign upper = bit_row[i+ROWS];
    end else begin : alone
      assign upper = '0;
    end

    assign folded[i] = own | upper | extra;
  end

  // Rows reduced three to two, level by level
  for (genvar level = 0; level <= LEVELS; level++) begin : tree
    localparam int COUNT = rows_after(ROWS, level);

    logic [SUM_WIDTH-1:0] row [COUNT];

    if (level == 0) begin : partial
      assign row = folded;
    end else begin : adders
      localparam int ABOVE = rows_after(ROWS, level - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : group
        logic [SUM_WIDTH-1:0] a;
        logic [SUM_WIDTH-1:0] b;
        logic [SUM_WIDTH-1:0] c;
        logic [SUM_WIDTH-1:0] majority;

        assign a = tree[level-1].row[3*g];
        assign b = tree[level-1].row[3*g+1];
        assign c = tree[level-1].row[3*g+2];
        assign majority = (a & b) | (a & c) | (b & c);
        assign row[2*g] = a ^ b ^ c;
        assign row[2*g+1] = {majority[SUM_WIDTH-2:0], 1'b0};
      end

      for (genvar r = 0; r < ABOVE % 3; r++) begin : pass
        assign row[2*GROUPS+r] = tree[level-1].row[3*GROUPS+r];
      end
    end
  end

  always_ff @(posedge clk) begin
    sum_row <= tree[LEVELS].row[0];
    carry_row <= tree[LEVELS].row[1][SUM_WIDTH-1:1];
  end

endmodule
