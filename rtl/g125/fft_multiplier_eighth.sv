// Twiddle multiplier of the last butterfly pair, W_8 ** (n3 (k1 + 2 k2)) with n3 = 0 or 1.
// W_8 ** 2 is -j, and stage 10 sends the words with n3 k2 = 1 already turned as (im, ~re),
// so only W_8 ** k1 and the missing one of the turn are left. W_8 ** 1 is (1 - j) times
// 23,170 / 32,768, so for k1 = 1 the first step takes the rows of 11,585 (re + im) and
// 11,585 (im - re) through three carry-save levels to four words. The second takes them to
// two, forms the carry of the bits below 14 in two parts and adds the lower half of the
// bits above, and the third adds the upper half, joins the carry and saturates. Words with
// k1 = 0 pass unscaled. The respin's first step had all five levels, which missed the
// 8.0 ns clock behind the wide fan-out of stage 10's outputs.
module fft_multiplier_eighth #(
  parameter int WIDTH = 16,
  parameter int LAG = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic signed [WIDTH-1:0] x_re,
  input  logic signed [WIDTH-1:0] x_im,
  output logic signed [WIDTH-1:0] y_re,
  output logic signed [WIDTH-1:0] y_im
);

  localparam logic [2:0] START = 3'(-LAG);
  localparam int SUM_WIDTH = WIDTH + 15;
  localparam int HIGH_WIDTH = WIDTH + 1;
  localparam int LOW_BITS = HIGH_WIDTH / 2 + 1;
  localparam logic [WIDTH-1:0] LARGEST = {1'b0, {(WIDTH - 1){1'b1}}};
  localparam logic [WIDTH-1:0] SMALLEST = {1'b1, {(WIDTH - 1){1'b0}}};

  // (23,170 t + 2**14) / 2**15 = (11,585 t + 2**13) / 2**14, with
  // 11,585 = 2**13 + 2**11 + 2**10 + 2**8 + 2**6 + 1
  localparam int SHIFTS [6] = '{0, 6, 8, 10, 11, 13};

  // Each operand v enters its rows as the unsigned v + 2**(WIDTH-1), its sign bit inverted,
  // so the twelve rows of a part carry 11,585 (2**WIDTH) too much. The constant takes that
  // back and adds the rounding half and 11,585 for each carry of the sum, modulo the width.
  localparam logic [SUM_WIDTH-1:0] OFFSET0 = SUM_WIDTH'(8192) - (SUM_WIDTH'(11585) << WIDTH);
  localparam logic [SUM_WIDTH-1:0] OFFSET1 = OFFSET0 + SUM_WIDTH'(11585);
  localparam logic [SUM_WIDTH-1:0] OFFSET2 = OFFSET0 + SUM_WIDTH'(23170);

  logic [2:0]             position;
  logic                   scale;
  logic                   turned;
  logic [WIDTH-1:0]       operand [2][2];
  logic [SUM_WIDTH-1:0]   offset [2];
  logic [SUM_WIDTH-1:0]   passed_sum [2];
  logic [SUM_WIDTH-1:0]   passed_carry [2];
  logic [SUM_WIDTH-1:0]   tree_word [2][4];
  logic [SUM_WIDTH-1:0]   saved_word [2][4];
  logic [SUM_WIDTH-1:0]   sum_word [2];
  logic [SUM_WIDTH-1:0]   carry_word [2];
  logic [7:0]             below_low [2];
  logic [7:0]             below_high [2];
  logic [LOW_BITS:0]      above_low [2];
  logic [LOW_BITS-1:0]    high_low [2];
  logic                   high_carry_in [2];
  logic [HIGH_WIDTH-LOW_BITS-1:0] top_sum [2];
  logic [HIGH_WIDTH-LOW_BITS-1:0] top_carry [2];
  logic                   low_carry [2];
  logic                   high_generate [2];
  logic                   high_propagate [2];
  logic [HIGH_WIDTH-1:0]  high [2];
  logic                   carry [2];

  function automatic logic [SUM_WIDTH-1:0] sum3(input logic [SUM_WIDTH-1:0] a, input logic [SUM_WIDTH-1:0] b, input logic [SUM_WIDTH-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [SUM_WIDTH-1:0] carry3(input logic [SUM_WIDTH-1:0] a, input logic [SUM_WIDTH-1:0] b, input logic [SUM_WIDTH-1:0] c);
    return (a & b | a & c | b & c) << 1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= START;
    end else begin
      position <= position + 1'b1;
    end
  end

  // n3 = position[0], k2 = position[1], k1 = position[2]
  assign scale = position[0] && position[2];
  assign turned = position[0] && position[1];

  // Operands: re + im for the real part and im + ~re (+ 1) for the imaginary part
  assign operand[0][0] = {~x_re[WIDTH-1], x_re[WIDTH-2:0]};
  assign operand[0][1] = {~x_im[WIDTH-1], x_im[WIDTH-2:0]};
  assign operand[1][0] = {~x_im[WIDTH-1], x_im[WIDTH-2:0]};
  assign operand[1][1] = {x_re[WIDTH-1], ~x_re[WIDTH-2:0]};
  assign offset[0] = turned ? OFFSET1 : OFFSET0;
  assign offset[1] = turned ? OFFSET2 : OFFSET1;

  // Unscaled words as a sum and carry pair: 2**14 x + 2**13, and the turn's one in im
  assign passed_sum[0] = SUM_WIDTH'(x_re) << 14;
  assign passed_sum[1] = SUM_WIDTH'(x_im) << 14;
  assign passed_carry[0] = SUM_WIDTH'(8192);
  assign passed_carry[1] = SUM_WIDTH'(8192) | (SUM_WIDTH'(turned) << 14);

  // Step 1: carry-save levels 1 to 3, twelve rows and the offset to four words for each part
  generate
    for (genvar p = 0; p < 2; p++) begin : g_parts
      logic [SUM_WIDTH-1:0] row [12];
      logic [SUM_WIDTH-1:0] level1_sum [4];
      logic [SUM_WIDTH-1:0] level1_carry [4];
      logic [SUM_WIDTH-1:0] level2_sum [3];
      logic [SUM_WIDTH-1:0] level2_carry [3];
      logic [SUM_WIDTH-1:0] level3_sum [2];
      logic [SUM_WIDTH-1:0] level3_carry [2];

      for (genvar r = 0; r < 12; r++) begin : g_rows
        assign row[r] = SUM_WIDTH'(operand[p][r / 6]) << SHIFTS[r % 6];
      end

      for (genvar g = 0; g < 4; g++) begin : g_level1
        assign level1_sum[g] = sum3(row[3*g], row[3*g+1], row[3*g+2]);
        assign level1_carry[g] = carry3(row[3*g], row[3*g+1], row[3*g+2]);
      end

      assign level2_sum[0] = sum3(level1_sum[0], level1_carry[0], level1_sum[1]);
      assign level2_carry[0] = carry3(level1_sum[0], level1_carry[0], level1_sum[1]);
      assign level2_sum[1] = sum3(level1_carry[1], level1_sum[2], level1_carry[2]);
      assign level2_carry[1] = carry3(level1_carry[1], level1_sum[2], level1_carry[2]);
      assign level2_sum[2] = sum3(level1_sum[3], level1_carry[3], offset[p]);
      assign level2_carry[2] = carry3(level1_sum[3], level1_carry[3], offset[p]);

      assign level3_sum[0] = sum3(level2_sum[0], level2_carry[0], level2_sum[1]);
      assign level3_carry[0] = carry3(level2_sum[0], level2_carry[0], level2_sum[1]);
      assign level3_sum[1] = sum3(level2_carry[1], level2_sum[2], level2_carry[2]);
      assign level3_carry[1] = carry3(level2_carry[1], level2_sum[2], level2_carry[2]);

      assign tree_word[p][0] = level3_sum[0];
      assign tree_word[p][1] = level3_carry[0];
      assign tree_word[p][2] = level3_sum[1];
      assign tree_word[p][3] = level3_carry[1];
    end
  endgenerate

  // unscaled words as two of the four, the other two zero
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (scale) begin
        saved_word[p] <= tree_word[p];
      end else begin
        saved_word[p][0] <= passed_sum[p];
        saved_word[p][1] <= passed_carry[p];
        saved_word[p][2] <= '0;
        saved_word[p][3] <= '0;
      end
    end
  end

  // Step 2: carry-save levels 4 and 5, then the bits below 14 for the carry and the bits
  // above for the output range
  generate
    for (genvar p = 0; p < 2; p++) begin : g_merge
      logic [SUM_WIDTH-1:0] level4_sum;
      logic [SUM_WIDTH-1:0] level4_carry;

      assign level4_sum = sum3(saved_word[p][0], saved_word[p][1], saved_word[p][2]);
      assign level4_carry = carry3(saved_word[p][0], saved_word[p][1], saved_word[p][2]);
      assign sum_word[p] = sum3(level4_sum, level4_carry, saved_word[p][3]);
      assign carry_word[p] = carry3(level4_sum, level4_carry, saved_word[p][3]);
    end
  endgenerate

  // The carry out of the bits below 14 is left as the carry of their lower seven bits and
  // the generate and propagate of their upper seven, joined in step 3. Of the bits above
  // 14, the lower LOW_BITS are added here and the others are kept as a sum and a carry
  // for step 3.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      below_low[p] = {1'b0, sum_word[p][6:0]} + {1'b0, carry_word[p][6:0]};
      below_high[p] = {1'b0, sum_word[p][13:7]} + {1'b0, carry_word[p][13:7]};
      above_low[p] = {1'b0, sum_word[p][13+LOW_BITS:14]} + {1'b0, carry_word[p][13+LOW_BITS:14]};
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      low_carry[p] <= below_low[p][7];
      high_generate[p] <= below_high[p][7];
      high_propagate[p] <= &(sum_word[p][13:7] ^ carry_word[p][13:7]);
      high_low[p] <= above_low[p][LOW_BITS-1:0];
      high_carry_in[p] <= above_low[p][LOW_BITS];
      top_sum[p] <= sum_word[p][SUM_WIDTH-1:14+LOW_BITS];
      top_carry[p] <= carry_word[p][SUM_WIDTH-1:14+LOW_BITS];
    end
  end

  // Step 3: the upper bits add first. The bits below the output sign then take the carry
  // beside the test of the bits above them, which needs only its carry out.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      high[p] = {top_sum[p] + top_carry[p] + high_carry_in[p], high_low[p]};
      carry[p] = high_generate[p] || high_propagate[p] && low_carry[p];
    end
  end

  function automatic logic [WIDTH-1:0] saturated(input logic [HIGH_WIDTH-1:0] value, input logic carry_in);
    logic [WIDTH-2:0]  low_sum;
    logic              low_carry;
    logic signed [2:0] upper;
    low_sum = value[WIDTH-2:0] + (WIDTH - 1)'(carry_in);
    low_carry = &value[WIDTH-2:0] && carry_in;
    upper = {value[HIGH_WIDTH-1], value[HIGH_WIDTH-1:WIDTH-1]} + low_carry;
    if (upper > 3'sd0) begin
      return LARGEST;
    end else if (upper < -3'sd1) begin
      return SMALLEST;
    end else begin
      return {upper[0], low_sum};
    end
  endfunction

  always_ff @(posedge clk) begin
    y_re <= saturated(high[0], carry[0]);
    y_im <= saturated(high[1], carry[1]);
  end

endmodule
