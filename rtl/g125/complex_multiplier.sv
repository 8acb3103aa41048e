// Product of a complex sample and a twiddle, scaled by 2**-15, rounded half up and saturated,
// in three steps. The twiddle comes as radix-4 Booth digits, decoded into select and sign
// bits once for each of the four real products. The first step picks x or 2x for every
// digit, inverts it for a negative digit and takes the rows of three digit groups (0 to 2,
// 3 to 5, 6 and 7) of each output part through two carry-save levels, to three words for
// a group of six rows and two for the group of four. The second reduces these eight words,
// the corrections and the offset of a part to a sum and a carry word in four levels, and
// the third adds the two words and saturates.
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
  localparam int SIGN_BIT = WIDTH + 14;
  localparam int SETTLED = 10;
  localparam logic [WIDTH-1:0] LARGEST = {1'b0, {(WIDTH - 1){1'b1}}};
  localparam logic [WIDTH-1:0] SMALLEST = {1'b1, {(WIDTH - 1){1'b0}}};

  // Each row is taken with its sign bit inverted, as the row plus 2**WIDTH, so that every
  // word below is a positive number and no sign has to be extended. The rows of the eight
  // digits of two products then carry 2 (2**WIDTH) (1 + 4 + ... + 4**7) too much, which
  // the constant takes back together with the rounding half, modulo the sum's width.
  localparam logic [SUM_WIDTH-1:0] OFFSET = SUM_WIDTH'(1 << 14) - (SUM_WIDTH'(21845) << (WIDTH + 1));

  logic [ROW_WIDTH-1:0]    row [4][8];
  logic [GROUP_WIDTH-1:0]  weighted [4][8];
  logic [GROUP_WIDTH-1:0]  group_sum [2][3];
  logic [GROUP_WIDTH-1:0]  group_carry [2][3];
  logic [GROUP_WIDTH-1:0]  group_second_carry [2][2];
  logic [1:0][5:0]         late_correction;
  logic [GROUP_WIDTH-1:0]  low_sum [2];
  logic [GROUP_WIDTH-2:0]  low_carry [2];
  logic [GROUP_WIDTH-2:0]  low_second_carry [2];
  logic [GROUP_WIDTH-1:0]  middle_sum [2];
  logic [GROUP_WIDTH-2:0]  middle_carry [2];
  logic [GROUP_WIDTH-2:0]  middle_second_carry [2];
  logic [TOP_WIDTH-1:0]    top_sum [2];
  logic [TOP_WIDTH-2:0]    top_carry [2];
  logic [5:0]              correction [2];
  logic [SUM_WIDTH-1:0]    total_sum [2];
  logic [SUM_WIDTH-1:0]    total_carry [2];
  logic [SETTLED:0]        settled [2];
  logic [SUM_WIDTH-1:SETTLED] sum_word [2];
  logic [SUM_WIDTH-1:SETTLED] carry_word [2];
  logic                    carry_in [2];

  // Sum and carry of three words; the carry word holds the majorities one bit up
  function automatic logic [GROUP_WIDTH-1:0] sum3(input logic [GROUP_WIDTH-1:0] a, input logic [GROUP_WIDTH-1:0] b, input logic [GROUP_WIDTH-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [GROUP_WIDTH-1:0] carry3(input logic [GROUP_WIDTH-1:0] a, input logic [GROUP_WIDTH-1:0] b, input logic [GROUP_WIDTH-1:0] c);
    return (a & b | a & c | b & c) << 1;
  endfunction

  function automatic logic [SUM_WIDTH-1:0] total_sum3(input logic [SUM_WIDTH-1:0] a, input logic [SUM_WIDTH-1:0] b, input logic [SUM_WIDTH-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [SUM_WIDTH-1:0] total_carry3(input logic [SUM_WIDTH-1:0] a, input logic [SUM_WIDTH-1:0] b, input logic [SUM_WIDTH-1:0] c);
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
    end
  endgenerate

  // Two carry-save levels for each group. Output part o takes products 2o and 2o + 1. The
  // correction bits of a row go into the empty low bits of a row of product 2o that stands
  // higher in the same group: those of digits 0, 1, 3 and 4 into the group's third row
  // and those of digit 6 into the second. Digits 2, 5 and 7 have no such row, so their
  // corrections wait for the second step.
  generate
    for (genvar o = 0; o < 2; o++) begin : g_parts
      localparam int P = 2 * o;
      localparam int Q = 2 * o + 1;
      for (genvar g = 0; g < 3; g++) begin : g_groups
        localparam int FIRST = 3 * g;
        logic [GROUP_WIDTH-1:0] level1_sum [2];
        logic [GROUP_WIDTH-1:0] level1_carry [2];
        if (g < 2) begin : g_three_digits
          logic [3:0]             early;
          logic [GROUP_WIDTH-1:0] filled;
          assign early = {negative[P][FIRST+1], 1'b0, negative[P][FIRST]} + {negative[Q][FIRST+1], 1'b0, negative[Q][FIRST]};
          assign filled = {weighted[P][FIRST+2][GROUP_WIDTH-1:4], early};
          assign level1_sum[0] = sum3(weighted[P][FIRST], weighted[P][FIRST+1], filled);
          assign level1_carry[0] = carry3(weighted[P][FIRST], weighted[P][FIRST+1], filled);
          assign level1_sum[1] = sum3(weighted[Q][FIRST], weighted[Q][FIRST+1], weighted[Q][FIRST+2]);
          assign level1_carry[1] = carry3(weighted[Q][FIRST], weighted[Q][FIRST+1], weighted[Q][FIRST+2]);
          assign group_sum[o][g] = sum3(level1_sum[0], level1_carry[0], level1_sum[1]);
          assign group_carry[o][g] = carry3(level1_sum[0], level1_carry[0], level1_sum[1]);
          assign group_second_carry[o][g] = level1_carry[1];
          assign late_correction[o][2*g+1:2*g] = negative[P][FIRST+2] + negative[Q][FIRST+2];
        end else begin : g_two_digits
          logic [1:0]             early;
          logic [GROUP_WIDTH-1:0] filled;
          assign early = negative[P][6] + negative[Q][6];
          assign filled = {weighted[P][7][GROUP_WIDTH-1:2], early};
          assign level1_sum[0] = sum3(weighted[P][6], filled, weighted[Q][6]);
          assign level1_carry[0] = carry3(weighted[P][6], filled, weighted[Q][6]);
          assign group_sum[o][g] = sum3(level1_sum[0], level1_carry[0], weighted[Q][7]);
          assign group_carry[o][g] = carry3(level1_sum[0], level1_carry[0], weighted[Q][7]);
          assign late_correction[o][5:4] = negative[P][7] + negative[Q][7];
        end
      end
    end
  endgenerate

  // Step 1: bit 0 of a carry word is always zero and is not kept
  always_ff @(posedge clk) begin
    for (int o = 0; o < 2; o++) begin
      low_sum[o] <= group_sum[o][0];
      low_carry[o] <= group_carry[o][0][GROUP_WIDTH-1:1];
      low_second_carry[o] <= group_second_carry[o][0][GROUP_WIDTH-1:1];
      middle_sum[o] <= group_sum[o][1];
      middle_carry[o] <= group_carry[o][1][GROUP_WIDTH-1:1];
      middle_second_carry[o] <= group_second_carry[o][1][GROUP_WIDTH-1:1];
      top_sum[o] <= group_sum[o][2][TOP_WIDTH-1:0];
      top_carry[o] <= group_carry[o][2][TOP_WIDTH-1:1];
      correction[o] <= late_correction[o];
    end
  end

  // Step 2: the product plus the rounding half is low + 64 middle + 4096 top plus the late
  // corrections and the offset, modulo the sum's width. The corrections of digits 2 and 5
  // go into the empty low bits of the middle and top sums, those of digit 7 into the
  // offset, and four levels take the nine words to two. The low bits of the two, which
  // the few words there settle early, are added for their carry alone.
  generate
    for (genvar o = 0; o < 2; o++) begin : g_totals
      logic [SUM_WIDTH-1:0] word [9];
      logic [SUM_WIDTH-1:0] level1_sum [3];
      logic [SUM_WIDTH-1:0] level1_carry [3];
      logic [SUM_WIDTH-1:0] level2_sum [2];
      logic [SUM_WIDTH-1:0] level2_carry [2];
      logic [SUM_WIDTH-1:0] level3_sum;
      logic [SUM_WIDTH-1:0] level3_carry;
      assign word[0] = SUM_WIDTH'(low_sum[o]);
      assign word[1] = SUM_WIDTH'({low_carry[o], 1'b0});
      assign word[2] = SUM_WIDTH'({low_second_carry[o], 1'b0});
      assign word[3] = SUM_WIDTH'({middle_sum[o], correction[o][1:0], 4'b0});
      assign word[4] = SUM_WIDTH'({middle_carry[o], 7'b0});
      assign word[5] = SUM_WIDTH'({middle_second_carry[o], 7'b0});
      assign word[6] = SUM_WIDTH'({top_sum[o], correction[o][3:2], 10'b0});
      assign word[7] = SUM_WIDTH'({top_carry[o], 13'b0});
      assign word[8] = OFFSET + (SUM_WIDTH'(correction[o][5:4]) << 14);
      for (genvar t = 0; t < 3; t++) begin : g_level1
        assign level1_sum[t] = total_sum3(word[3*t], word[3*t+1], word[3*t+2]);
        assign level1_carry[t] = total_carry3(word[3*t], word[3*t+1], word[3*t+2]);
      end
      assign level2_sum[0] = total_sum3(level1_sum[0], level1_carry[0], level1_sum[1]);
      assign level2_carry[0] = total_carry3(level1_sum[0], level1_carry[0], level1_sum[1]);
      assign level2_sum[1] = total_sum3(level1_carry[1], level1_sum[2], level1_carry[2]);
      assign level2_carry[1] = total_carry3(level1_carry[1], level1_sum[2], level1_carry[2]);
      assign level3_sum = total_sum3(level2_sum[0], level2_carry[0], level2_sum[1]);
      assign level3_carry = total_carry3(level2_sum[0], level2_carry[0], level2_sum[1]);
      assign total_sum[o] = total_sum3(level3_sum, level3_carry, level2_carry[1]);
      assign total_carry[o] = total_carry3(level3_sum, level3_carry, level2_carry[1]);
      assign settled[o] = {1'b0, total_sum[o][SETTLED-1:0]} + {1'b0, total_carry[o][SETTLED-1:0]};
    end
  endgenerate

  always_ff @(posedge clk) begin
    for (int o = 0; o < 2; o++) begin
      sum_word[o] <= total_sum[o][SUM_WIDTH-1:SETTLED];
      carry_word[o] <= total_carry[o][SUM_WIDTH-1:SETTLED];
      carry_in[o] <= settled[o][SETTLED];
    end
  end

  // Step 3: the sum of the two words from bit 15 up, saturated where the bits from the
  // output sign up differ. Those top bits are added apart for both values of the carry
  // into them, so that the carry out of the lower bits only selects.
  function automatic logic [WIDTH-1:0] saturated(input logic [SUM_WIDTH-1:SETTLED] sum, input logic [SUM_WIDTH-1:SETTLED] carry,
                                                 input logic carry_low);
    logic [SIGN_BIT:SETTLED] lower;
    logic [2:0]        upper [2];
    logic [1:0]        in_range;
    logic [2:0]        top;
    lower = {1'b0, sum[SIGN_BIT-1:SETTLED]} + {1'b0, carry[SIGN_BIT-1:SETTLED]} + carry_low;
    for (int c = 0; c < 2; c++) begin
      upper[c] = sum[SUM_WIDTH-1:SIGN_BIT] + carry[SUM_WIDTH-1:SIGN_BIT] + 3'(c);
      in_range[c] = upper[c] == 3'b000 || upper[c] == 3'b111;
    end
    top = upper[lower[SIGN_BIT]];
    if (in_range[lower[SIGN_BIT]]) begin
      return {top[0], lower[SIGN_BIT-1:15]};
    end else if (top[2]) begin
      return SMALLEST;
    end else begin
      return LARGEST;
    end
  endfunction

  always_ff @(posedge clk) begin
    y_re <= saturated(sum_word[0], carry_word[0], carry_in[0]);
    y_im <= saturated(sum_word[1], carry_word[1], carry_in[1]);
  end

endmodule
