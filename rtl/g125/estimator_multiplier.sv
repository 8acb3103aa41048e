// Signed multiplier of the solver pool in three register stages, with an addend:
// product = a * b + addend * 2**ADDEND_SHIFT, three cycles after the operands.
// a is recoded into radix-4 digits that each select 0, b or 2b with a sign, so b may come straight
// from an operand select. The first stage takes the rows through two levels of full adders, with no
// carry along the word. The second stage reduces them to two and adds the lower half, and the third
// adds the upper half.
module estimator_multiplier #(
  parameter int A_WIDTH = 17,
  parameter int B_WIDTH = 17,
  parameter int ADDEND_WIDTH = 1,
  parameter int ADDEND_SHIFT = 10,
  parameter int PRODUCT_WIDTH = A_WIDTH + B_WIDTH,
  parameter int FIRST_LEVELS = 2,
  parameter int LOW_WIDTH = PRODUCT_WIDTH / 2
) (
  input  logic                            clk,
  input  logic signed [A_WIDTH-1:0]       a,
  input  logic signed [B_WIDTH-1:0]       b,
  input  logic        [ADDEND_WIDTH-1:0]  addend,
  output logic signed [PRODUCT_WIDTH-1:0] product
);

  localparam int DIGITS = (A_WIDTH + 1) / 2;
  localparam int ROWS = DIGITS + 2;
  localparam int HIGH_WIDTH = PRODUCT_WIDTH - LOW_WIDTH;

  // Each row is taken as unsigned with its sign bit inverted, which leaves -2**(B_WIDTH + 2i) a row.
  // Those are added up here into one constant.
  function automatic logic [PRODUCT_WIDTH-1:0] sign_constant();
    logic [PRODUCT_WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (PRODUCT_WIDTH'(1) << (B_WIDTH + 2 * i));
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
  localparam int FIRST_ROWS = rows_after(ROWS, FIRST_LEVELS);

  // Without a level after the first stage no level reads row_1, and the product would come a
  // cycle early
  if (FIRST_LEVELS < 0 || FIRST_LEVELS >= LEVELS) begin : first_levels_out_of_range
    $fatal(1, "FIRST_LEVELS %0d must lie from 0 to %0d", FIRST_LEVELS, LEVELS - 1);
  end

  // Radix-4 digits of a from the triples a[2i+1], a[2i], a[2i-1]
  logic [2*DIGITS:0] a_padded;
  logic [B_WIDTH+1:0] b_padded;
  logic [DIGITS-1:0] one;
  logic [DIGITS-1:0] two;
  logic [DIGITS-1:0] negative;

  assign a_padded = {(2*DIGITS)'(a), 1'b0};
  assign b_padded = {(B_WIDTH+1)'(b), 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : digit
    logic [2:0] triple;

    assign triple = a_padded[2*i +: 3];
    assign one[i] = triple[1] ^ triple[0];
    assign two[i] = (triple[2] & !triple[1] & !triple[0]) | (!triple[2] & triple[1] & triple[0]);
    assign negative[i] = triple[2];
  end

  // Rows reduced three to two, level by level. The level after FIRST_LEVELS reads the first stage's
  // registers, so levels up to FIRST_LEVELS are stage 1 and the rest stage 2.
  logic [PRODUCT_WIDTH-1:0] row_1 [FIRST_ROWS];

  for (genvar level = 0; level <= LEVELS; level++) begin : tree
    localparam int COUNT = rows_after(ROWS, level);

    logic [PRODUCT_WIDTH-1:0] row [COUNT];

    if (level == 0) begin : partial
      // Row i is the digit's multiple of b at 2i. Its empty low bits take the +1 that completes the
      // negation of row i-1, and the constant row takes that of the top row.
      for (genvar i = 0; i < DIGITS; i++) begin : multiple
        logic [B_WIDTH:0] selected;
        logic [B_WIDTH:0] signed_multiple;

        assign selected = ({(B_WIDTH+1){one[i]}} & b_padded[B_WIDTH+1:1])
            | ({(B_WIDTH+1){two[i]}} & b_padded[B_WIDTH:0]);
        assign signed_multiple = selected ^ {(B_WIDTH+1){negative[i]}};

        if (i == 0) begin : first
          assign row[i] = PRODUCT_WIDTH'({!signed_multiple[B_WIDTH], signed_multiple[B_WIDTH-1:0]});
        end else begin : next
          assign row[i] = (PRODUCT_WIDTH'({!signed_multiple[B_WIDTH], signed_multiple[B_WIDTH-1:0]})
              << (2 * i)) | (PRODUCT_WIDTH'(negative[i-1]) << (2 * i - 2));
        end
      end

      assign row[DIGITS] = sign_constant() | (PRODUCT_WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2));
      assign row[DIGITS+1] = PRODUCT_WIDTH'(addend) << ADDEND_SHIFT;
    end else begin : adders
      localparam int ABOVE = rows_after(ROWS, level - 1);
      localparam int GROUPS = ABOVE / 3;

      logic [PRODUCT_WIDTH-1:0] source [ABOVE];

      if (level == FIRST_LEVELS + 1) begin : registered
        assign source = row_1;
      end else begin : combined
        assign source = tree[level-1].row;
      end

      for (genvar g = 0; g < GROUPS; g++) begin : group
        logic [PRODUCT_WIDTH-1:0] x;
        logic [PRODUCT_WIDTH-1:0] y;
        logic [PRODUCT_WIDTH-1:0] z;
        logic [PRODUCT_WIDTH-1:0] majority;

        assign x = source[3*g];
        assign y = source[3*g+1];
        assign z = source[3*g+2];
        assign majority = (x & y) | (x & z) | (y & z);
        assign row[2*g] = x ^ y ^ z;
        assign row[2*g+1] = {majority[PRODUCT_WIDTH-2:0], 1'b0};
      end

      for (genvar r = 0; r < ABOVE % 3; r++) begin : pass
        assign row[2*GROUPS+r] = source[3*GROUPS+r];
      end
    end
  end

  // Stage 1 registers
  always_ff @(posedge clk) begin
    row_1 <= tree[FIRST_LEVELS].row;
  end

  // Stage 2: the registered rows to two, and the lower half of their sum
  logic [LOW_WIDTH:0]    low_total;
  logic [LOW_WIDTH-1:0]  low_2;
  logic                  low_carry_2;
  logic [HIGH_WIDTH-1:0] high_sum_2;
  logic [HIGH_WIDTH-1:0] high_carry_2;

  assign low_total = (LOW_WIDTH+1)'(tree[LEVELS].row[0][LOW_WIDTH-1:0])
      + (LOW_WIDTH+1)'(tree[LEVELS].row[1][LOW_WIDTH-1:0]);

  always_ff @(posedge clk) begin
    low_2 <= low_total[LOW_WIDTH-1:0];
    low_carry_2 <= low_total[LOW_WIDTH];
    high_sum_2 <= tree[LEVELS].row[0][PRODUCT_WIDTH-1:LOW_WIDTH];
    high_carry_2 <= tree[LEVELS].row[1][PRODUCT_WIDTH-1:LOW_WIDTH];
  end

  // Stage 3: the upper half
  always_ff @(posedge clk) begin
    product <= {high_sum_2 + high_carry_2 + HIGH_WIDTH'(low_carry_2), low_2};
  end

endmodule
