// Signed product x * y, or its negative, as a carry-save pair one register stage after the operands.
// y is recoded into radix-4 digits that each select 0, x or 2x with a sign, and full adders reduce the
// rows to two. No carry runs along the word in this stage, so its depth is the same at every width.
// The pair sums to the product modulo 2**SUM_WIDTH.
module estimator_product #(
  parameter int WIDTH = 16,
  parameter int SUM_WIDTH = 2 * WIDTH + 1,
  parameter bit NEGATE = 1'b0
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] x,
  input  logic signed [WIDTH-1:0] y,
  output logic [SUM_WIDTH-1:0]    sum_row,
  output logic [SUM_WIDTH-1:1]    carry_row
);

  localparam int DIGITS = (WIDTH + 1) / 2;
  localparam int ROWS = DIGITS + 1;

  // Each row is taken as unsigned with its sign bit inverted, which leaves -2**(WIDTH + 2i) a row.
  // Those are added up here into one constant.
  function automatic logic [SUM_WIDTH-1:0] sign_constant();
    logic [SUM_WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (SUM_WIDTH'(1) << (WIDTH + 2 * i));
    end
    return total;
  endfunction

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

  // Radix-4 digits of y from the triples y[2i+1], y[2i], y[2i-1]
  logic [2*DIGITS:0] y_padded;
  logic [WIDTH+1:0]  x_padded;
  logic [DIGITS-1:0] one;
  logic [DIGITS-1:0] two;
  logic [DIGITS-1:0] negative;

  assign y_padded = {(2*DIGITS)'(y), 1'b0};
  assign x_padded = {(WIDTH+1)'(x), 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : digit
    logic [2:0] triple;

    assign triple = y_padded[2*i +: 3];
    assign one[i] = triple[1] ^ triple[0];
    assign two[i] = (triple[2] & !triple[1] & !triple[0]) | (!triple[2] & triple[1] & triple[0]);
    assign negative[i] = triple[2] ^ NEGATE;
  end

  // Rows reduced three to two, level by level
  for (genvar level = 0; level <= LEVELS; level++) begin : tree
    localparam int COUNT = rows_after(ROWS, level);

    logic [SUM_WIDTH-1:0] row [COUNT];

    if (level == 0) begin : partial
      // Row i is the digit's multiple of x at 2i. Its empty low bits take the +1 that completes the
      // negation of row i-1, and the constant row takes that of the top row.
      for (genvar i = 0; i < DIGITS; i++) begin : multiple
        logic [WIDTH:0] selected;
        logic [WIDTH:0] signed_multiple;

        assign selected = ({(WIDTH+1){one[i]}} & x_padded[WIDTH+1:1])
            | ({(WIDTH+1){two[i]}} & x_padded[WIDTH:0]);
        assign signed_multiple = selected ^ {(WIDTH+1){negative[i]}};

        if (i == 0) begin : first
          assign row[i] = SUM_WIDTH'({!signed_multiple[WIDTH], signed_multiple[WIDTH-1:0]});
        end else begin : next
          assign row[i] = (SUM_WIDTH'({!signed_multiple[WIDTH], signed_multiple[WIDTH-1:0]}) << (2 * i))
              | (SUM_WIDTH'(negative[i-1]) << (2 * i - 2));
        end
      end

      assign row[DIGITS] = sign_constant() | (SUM_WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2));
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
