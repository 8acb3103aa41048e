// Twiddle multiplier of the last butterfly pair, W_8 ** (n3 (k1 + 2 k2)) with n3 = 0 or 1.
// W_8 ** 2 is -j, and stage 10 sends the words with n3 k2 = 1 already turned as (im, ~re),
// so only W_8 ** k1 and the missing one of the turn are left. W_8 ** 1 is (1 - j) times
// 23,170 / 32,768, so for k1 = 1 the first step adds the rows of 11,585 (re + im) and
// 11,585 (im - re) in carry-save form, the second adds the two words below and above bit 14
// apart, and the third adds the carry and saturates. Words with k1 = 0 pass unscaled.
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
  logic [SUM_WIDTH-1:0]   tree_sum [2];
  logic [SUM_WIDTH-1:0]   tree_carry [2];
  logic [SUM_WIDTH-1:0]   sum_word [2];
  logic [SUM_WIDTH-2:0]   carry_word [2];
  logic [14:0]            below [2];
  logic [HIGH_WIDTH-1:0]  above [2];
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

  // Carry-save trees of five levels, twelve rows and the offset for each part
  generate
    for (genvar p = 0; p < 2; p++) begin : g_parts
      logic [SUM_WIDTH-1:0] row [12];
      logic [SUM_WIDTH-1:0] level1_sum [4];
      logic [SUM_WIDTH-1:0] level1_carry [4];
      logic [SUM_WIDTH-1:0] level2_sum [3];
      logic [SUM_WIDTH-1:0] level2_carry [3];
      logic [SUM_WIDTH-1:0] level3_sum [2];
      logic [SUM_WIDTH-1:0] level3_carry [2];
      logic [SUM_WIDTH-1:0] level4_sum;
      logic [SUM_WIDTH-1:0] level4_carry;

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

      assign level4_sum = sum3(level3_sum[0], level3_carry[0], level3_sum[1]);
      assign level4_carry = carry3(level3_sum[0], level3_carry[0], level3_sum[1]);

      assign tree_sum[p] = sum3(level4_sum, level4_carry, level3_carry[1]);
      assign tree_carry[p] = carry3(level4_sum, level4_carry, level3_carry[1]);
    end
  endgenerate

  // Step 1: bit 0 of a carry word is always zero and is not kept
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (scale) begin
        sum_word[p] <= tree_sum[p];
        carry_word[p] <= tree_carry[p][SUM_WIDTH-1:1];
      end else begin
        sum_word[p] <= passed_sum[p];
        carry_word[p] <= passed_carry[p][SUM_WIDTH-1:1];
      end
    end
  end

  // Step 2: bits below 14 for the carry, bits above for the output range
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      below[p] = {1'b0, sum_word[p][13:0]} + {1'b0, carry_word[p][12:0], 1'b0};
      above[p] = sum_word[p][SUM_WIDTH-1:14] + carry_word[p][SUM_WIDTH-2:13];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      carry[p] <= below[p][14];
      high[p] <= above[p];
    end
  end

  // Step 3: the bits below the output sign take the carry beside the test of the bits
  // above them, which needs only its carry out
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
