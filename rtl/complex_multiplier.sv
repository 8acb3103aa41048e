// Product of a complex sample and a twiddle, scaled by 2**-15, rounded half up and saturated,
// in three steps. The twiddle comes as radix-4 Booth digits, decoded into select and sign
// bits once for each of the four real products. The first step picks x or 2x for every
// digit, inverts it for a negative digit and reduces the rows of three digit groups (0 to
// 2, 3 to 5, 6 and 7) of each output part to a sum and a carry word, with no carry chain.
// The second adds those words below and above bit 15 of the product apart, and the third
// adds the carry and saturates.
module complex_multiplier #(
  parameter int WIDTH = 16
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] x_re,
  input  logic signed [WIDTH-1:0] x_im,

  // Digits of the products x_re t_re, x_im (-t_im), x_re t_im and x_im t_re, in this order.
  // Digit k of product p is 0, 1 or 2, negated where negative[p][k] is set.
  input  logic [3:0][7:0]         one,
  input  logic [3:0][7:0]         two,
  input  logic [3:0][7:0]         negative,

  output logic signed [WIDTH-1:0] y_re,
  output logic signed [WIDTH-1:0] y_im
);

  localparam int ROW_WIDTH = WIDTH + 1;
  localparam int GROUP_WIDTH = WIDTH + 7;
  localparam int TOP_WIDTH = WIDTH + 5;
  localparam int HIGH_WIDTH = WIDTH + 2;
  localparam int SUM_WIDTH = HIGH_WIDTH + 15;
  localparam logic [WIDTH-1:0] LARGEST = {1'b0, {(WIDTH - 1){1'b1}}};
  localparam logic [WIDTH-1:0] SMALLEST = {1'b1, {(WIDTH - 1){1'b0}}};

  // Each row is taken with its sign bit inverted, as the row plus 2**WIDTH, so that every
  // word below is a positive number and no sign has to be extended. The rows of the eight
  // digits of two products then carry 2 (2**WIDTH) (1 + 4 + ... + 4**7) too much, which
  // the constant takes back together with the rounding half, modulo the sum's width. Its
  // bits 11:0 are zero, so it enters the tree of the top group, scaled by 2**-12.
  localparam logic [SUM_WIDTH-1:0] OFFSET = SUM_WIDTH'(1 << 14) - (SUM_WIDTH'(21845) << (WIDTH + 1));
  localparam logic [GROUP_WIDTH-1:0] TOP_OFFSET = GROUP_WIDTH'(OFFSET[SUM_WIDTH-1:12]);

  logic [ROW_WIDTH-1:0]    row [4][8];
  logic [GROUP_WIDTH-1:0]  weighted [4][8];
  logic [GROUP_WIDTH-1:0]  correction [4][3];
  logic [GROUP_WIDTH-1:0]  group_sum [2][3];
  logic [GROUP_WIDTH-1:0]  group_carry [2][3];
  logic [GROUP_WIDTH-1:0]  low_sum_re;
  logic [GROUP_WIDTH-2:0]  low_carry_re;
  logic [GROUP_WIDTH-1:0]  low_sum_im;
  logic [GROUP_WIDTH-2:0]  low_carry_im;
  logic [GROUP_WIDTH-1:0]  middle_sum_re;
  logic [GROUP_WIDTH-2:0]  middle_carry_re;
  logic [GROUP_WIDTH-1:0]  middle_sum_im;
  logic [GROUP_WIDTH-2:0]  middle_carry_im;
  logic [TOP_WIDTH-1:0]    top_sum_re;
  logic [TOP_WIDTH-2:0]    top_carry_re;
  logic [TOP_WIDTH-1:0]    top_sum_im;
  logic [TOP_WIDTH-2:0]    top_carry_im;
  logic [17:0]             below_re;
  logic [17:0]             below_im;
  logic [HIGH_WIDTH-1:0]   above_re;
  logic [HIGH_WIDTH-1:0]   above_im;
  logic [2:0]              carry_re;
  logic [2:0]              carry_im;
  logic [HIGH_WIDTH-1:0]   high_re;
  logic [HIGH_WIDTH-1:0]   high_im;

  // Sum and carry of three words; the carry word holds the majorities one bit up
  function automatic logic [GROUP_WIDTH-1:0] sum3(input logic [GROUP_WIDTH-1:0] a, input logic [GROUP_WIDTH-1:0] b, input logic [GROUP_WIDTH-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [GROUP_WIDTH-1:0] carry3(input logic [GROUP_WIDTH-1:0] a, input logic [GROUP_WIDTH-1:0] b, input logic [GROUP_WIDTH-1:0] c);
    return (a & b | a & c | b & c) << 1;
  endfunction

  // Rows: x or 2x, inverted for a negative digit, then offset. A zero digit may carry
  // either sign, since the inverted zero row, -1, is taken back by its correction bit.
  generate
    for (genvar p = 0; p < 4; p++) begin : g_products
      for (genvar k = 0; k < 8; k++) begin : g_digits
        logic [ROW_WIDTH-1:0] chosen;
        if (p % 2 == 0) begin : g_real_sample
          assign chosen = {ROW_WIDTH{one[p][k]}} & ROW_WIDTH'(x_re) | {ROW_WIDTH{two[p][k]}} & {x_re, 1'b0};
        end else begin : g_imaginary_sample
          assign chosen = {ROW_WIDTH{one[p][k]}} & ROW_WIDTH'(x_im) | {ROW_WIDTH{two[p][k]}} & {x_im, 1'b0};
        end
        assign row[p][k] = {~(chosen[WIDTH] ^ negative[p][k]), chosen[WIDTH-1:0] ^ {WIDTH{negative[p][k]}}};
        assign weighted[p][k] = GROUP_WIDTH'(row[p][k]) << (2 * (k % 3));
      end

      // Sign bits of the inverted rows, at the weights of their rows in the group
      assign correction[p][0] = GROUP_WIDTH'({negative[p][2], 1'b0, negative[p][1], 1'b0, negative[p][0]});
      assign correction[p][1] = GROUP_WIDTH'({negative[p][5], 1'b0, negative[p][4], 1'b0, negative[p][3]});
      assign correction[p][2] = GROUP_WIDTH'({negative[p][7], 1'b0, negative[p][6]});
    end
  endgenerate

  // Carry-save trees of four levels: output part o takes products 2o and 2o + 1, and a
  // group the rows of its digits and their corrections, the top group also the offset
  generate
    for (genvar o = 0; o < 2; o++) begin : g_parts
      for (genvar g = 0; g < 3; g++) begin : g_groups
        localparam int FIRST = 3 * g;
        logic [GROUP_WIDTH-1:0] level1_sum [2];
        logic [GROUP_WIDTH-1:0] level1_carry [2];
        logic [GROUP_WIDTH-1:0] level2_sum [2];
        logic [GROUP_WIDTH-1:0] level2_carry [2];
        logic [GROUP_WIDTH-1:0] level3_sum;
        logic [GROUP_WIDTH-1:0] level3_carry;
        if (g < 2) begin : g_three_digits
          assign level1_sum[0] = sum3(weighted[2*o][FIRST], weighted[2*o][FIRST+1], weighted[2*o][FIRST+2]);
          assign level1_carry[0] = carry3(weighted[2*o][FIRST], weighted[2*o][FIRST+1], weighted[2*o][FIRST+2]);
          assign level1_sum[1] = sum3(weighted[2*o+1][FIRST], weighted[2*o+1][FIRST+1], weighted[2*o+1][FIRST+2]);
          assign level1_carry[1] = carry3(weighted[2*o+1][FIRST], weighted[2*o+1][FIRST+1], weighted[2*o+1][FIRST+2]);
          assign level2_sum[1] = sum3(level1_carry[1], correction[2*o][g], correction[2*o+1][g]);
          assign level2_carry[1] = carry3(level1_carry[1], correction[2*o][g], correction[2*o+1][g]);
        end else begin : g_two_digits
          assign level1_sum[0] = sum3(weighted[2*o][6], weighted[2*o][7], weighted[2*o+1][6]);
          assign level1_carry[0] = carry3(weighted[2*o][6], weighted[2*o][7], weighted[2*o+1][6]);
          assign level1_sum[1] = sum3(weighted[2*o+1][7], correction[2*o][2], correction[2*o+1][2]);
          assign level1_carry[1] = carry3(weighted[2*o+1][7], correction[2*o][2], correction[2*o+1][2]);
          assign level2_sum[1] = sum3(level1_carry[1], TOP_OFFSET, '0);
          assign level2_carry[1] = carry3(level1_carry[1], TOP_OFFSET, '0);
        end
        assign level2_sum[0] = sum3(level1_sum[0], level1_carry[0], level1_sum[1]);
        assign level2_carry[0] = carry3(level1_sum[0], level1_carry[0], level1_sum[1]);
        assign level3_sum = sum3(level2_sum[0], level2_carry[0], level2_sum[1]);
        assign level3_carry = carry3(level2_sum[0], level2_carry[0], level2_sum[1]);
        assign group_sum[o][g] = sum3(level3_sum, level3_carry, level2_carry[1]);
        assign group_carry[o][g] = carry3(level3_sum, level3_carry, level2_carry[1]);
      end
    end
  endgenerate

  // Step 1: bit 0 of a carry word is always zero and is not kept
  always_ff @(posedge clk) begin
    low_sum_re <= group_sum[0][0];
    low_carry_re <= group_carry[0][0][GROUP_WIDTH-1:1];
    middle_sum_re <= group_sum[0][1];
    middle_carry_re <= group_carry[0][1][GROUP_WIDTH-1:1];
    top_sum_re <= group_sum[0][2][TOP_WIDTH-1:0];
    top_carry_re <= group_carry[0][2][TOP_WIDTH-1:1];
    low_sum_im <= group_sum[1][0];
    low_carry_im <= group_carry[1][0][GROUP_WIDTH-1:1];
    middle_sum_im <= group_sum[1][1];
    middle_carry_im <= group_carry[1][1][GROUP_WIDTH-1:1];
    top_sum_im <= group_sum[1][2][TOP_WIDTH-1:0];
    top_carry_im <= group_carry[1][2][TOP_WIDTH-1:1];
  end

  // Step 2: the product plus the rounding half is low + 64 middle + 4096 top, modulo the
  // sum's width, added below bit 15 for the carry and above it for the output range
  assign below_re = low_sum_re[14:0] + {low_carry_re[13:0], 1'b0} + {middle_sum_re[8:0], 6'b0} + {middle_carry_re[7:0], 7'b0}
                  + {top_sum_re[2:0], 12'b0} + {top_carry_re[1:0], 13'b0};
  assign below_im = low_sum_im[14:0] + {low_carry_im[13:0], 1'b0} + {middle_sum_im[8:0], 6'b0} + {middle_carry_im[7:0], 7'b0}
                  + {top_sum_im[2:0], 12'b0} + {top_carry_im[1:0], 13'b0};
  assign above_re = HIGH_WIDTH'(low_sum_re[GROUP_WIDTH-1:15]) + HIGH_WIDTH'(low_carry_re[GROUP_WIDTH-2:14])
                  + HIGH_WIDTH'(middle_sum_re[GROUP_WIDTH-1:9]) + HIGH_WIDTH'(middle_carry_re[GROUP_WIDTH-2:8])
                  + top_sum_re[TOP_WIDTH-1:3] + top_carry_re[TOP_WIDTH-2:2];
  assign above_im = HIGH_WIDTH'(low_sum_im[GROUP_WIDTH-1:15]) + HIGH_WIDTH'(low_carry_im[GROUP_WIDTH-2:14])
                  + HIGH_WIDTH'(middle_sum_im[GROUP_WIDTH-1:9]) + HIGH_WIDTH'(middle_carry_im[GROUP_WIDTH-2:8])
                  + top_sum_im[TOP_WIDTH-1:3] + top_carry_im[TOP_WIDTH-2:2];

  always_ff @(posedge clk) begin
    carry_re <= below_re[17:15];
    carry_im <= below_im[17:15];
    high_re <= above_re;
    high_im <= above_im;
  end

  // Step 3: the carry, 0 to 5, and saturation. The bits below the output sign are added to
  // the carry beside the test of the bits above them, which needs only its carry out.
  function automatic logic [WIDTH-1:0] saturated(input logic [HIGH_WIDTH-1:0] high, input logic [2:0] carry);
    logic [WIDTH-1:0]  low_sum;
    logic              low_carry;
    logic signed [3:0] upper;
    low_sum = {1'b0, high[WIDTH-2:0]} + carry;
    low_carry = &high[WIDTH-2:3] && ({1'b0, high[2:0]} + carry > 4'd7);
    upper = {high[HIGH_WIDTH-1], high[HIGH_WIDTH-1:WIDTH-1]} + low_carry;
    if (upper > 4'sd0) begin
      return LARGEST;
    end else if (upper < -4'sd1) begin
      return SMALLEST;
    end else begin
      return {upper[0], low_sum[WIDTH-2:0]};
    end
  endfunction

  always_ff @(posedge clk) begin
    y_re <= saturated(high_re, carry_re);
    y_im <= saturated(high_im, carry_im);
  end

endmodule
