// Sum of products of signed data and Q1.15 coefficients, rounded and saturated to plus or minus 32,767.
// Each coefficient arrives as its eight radix-4 Booth digits, formed ahead of
// the coefficient register. Stage 1 picks the eight rows of every term and
// compresses them with the term's negative ones to three rows, with no carry
// chain. Stage 2 compresses all terms' rows and one constant row to two, and
// stage 3 adds those two and saturates. The result is (sum + 2**(SHIFT-1)) >>
// SHIFT, registered by the reader two edges after the operands.
module dot_product #(
  parameter int TERMS = 4,
  parameter int DATA_WIDTH = 16,
  parameter int SHIFT = 15,
  parameter logic [TERMS-1:0] SUBTRACT = '0
) (
  input  logic                         clk,
  input  logic signed [DATA_WIDTH-1:0] data [TERMS],
  input  logic [7:0][2:0]              digit [TERMS],
  output logic signed [15:0]           result
);

  localparam int W = DATA_WIDTH;
  localparam int ROW_WIDTH = W + 1;
  localparam int TERM_WIDTH = W + 15;
  localparam int SUM_WIDTH = W + 17 + $clog2(TERMS);
  localparam int HIGH_WIDTH = SUM_WIDTH - SHIFT;
  localparam int ROWS = 3 * TERMS + 1;
  localparam int LEVELS = compress_levels(ROWS);
  localparam logic signed [HIGH_WIDTH-1:0] UPPER = 32767;
  localparam logic signed [HIGH_WIDTH-1:0] LOWER = -32767;

  // Every row is kept with its sign bit turned, which adds 2**W to its value,
  // and the constant row takes those offsets back with the rounding half.
  localparam logic [SUM_WIDTH-1:0] CONSTANT =
    SUM_WIDTH'((longint'(1) << (SHIFT - 1)) - longint'(TERMS) * 21845 * (longint'(1) << W));

  function automatic int compress_levels(input int rows);
    int levels;
    levels = 0;
    while (rows > 2) begin
      rows = (rows / 3) * 2 + rows % 3;
      levels++;
    end
    return levels;
  endfunction

  // stage 1: rows of each term, three rows a term
  // Digit d is {negative, double, single}. A negative row is the complement
  // of its magnitude, with its one in the term's row of negative bits. A term
  // with its SUBTRACT bit set enters negated, by flipping the sign of every
  // digit. The three rows that are kept hold bits W+14:0, W+11:1 and
  // W+14:10, and every bit outside these is zero for any data.
  function automatic logic [3*TERM_WIDTH-1:0] term_rows(
    input logic signed [W-1:0] value,
    input logic [7:0][2:0]     digits,
    input logic                negate
  );
    logic [TERM_WIDTH-1:0] row [9];
    logic [TERM_WIDTH-1:0] level_1 [6];
    logic [TERM_WIDTH-1:0] level_2 [4];
    logic [TERM_WIDTH-1:0] level_3 [2];
    logic [ROW_WIDTH-1:0]  magnitude;
    logic                  negative;
    row[8] = '0;
    for (int d = 0; d < 8; d++) begin
      magnitude = (digits[d][0] ? ROW_WIDTH'(value) : '0) | (digits[d][1] ? {value, 1'b0} : '0);
      negative = digits[d][2] ^ negate;
      magnitude = magnitude ^ {ROW_WIDTH{negative}};
      magnitude[W] = ~magnitude[W];
      row[d] = TERM_WIDTH'(magnitude) << (2 * d);
      row[8][2 * d] = negative;
    end
    {level_1[1], level_1[0]} = compress(row[0], row[1], row[2]);
    {level_1[3], level_1[2]} = compress(row[3], row[4], row[5]);
    {level_1[5], level_1[4]} = compress(row[6], row[7], row[8]);
    {level_2[1], level_2[0]} = compress(level_1[0], level_1[1], level_1[2]);
    {level_2[3], level_2[2]} = compress(level_1[3], level_1[4], level_1[5]);
    {level_3[1], level_3[0]} = compress(level_2[0], level_2[1], level_2[2]);
    return {level_2[3], level_3[1], level_3[0]};
  endfunction

  // carry-save adder of three rows, as {carry, sum}
  function automatic logic [2*TERM_WIDTH-1:0] compress(
    input logic [TERM_WIDTH-1:0] a,
    input logic [TERM_WIDTH-1:0] b,
    input logic [TERM_WIDTH-1:0] c
  );
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  logic [3*TERM_WIDTH-1:0] term [TERMS];
  logic [W+14:0]           term_sum [TERMS];
  logic [W+11:1]           term_carry [TERMS];
  logic [W+14:10]          term_rest [TERMS];

  always_comb begin
    for (int i = 0; i < TERMS; i++) begin
      term[i] = term_rows(data[i], digit[i], SUBTRACT[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TERMS; i++) begin
      term_sum[i] <= term[i][W+14:0];
      term_carry[i] <= term[i][TERM_WIDTH+W+11:TERM_WIDTH+1];
      term_rest[i] <= term[i][2*TERM_WIDTH+W+14:2*TERM_WIDTH+10];
    end
  end

  // stage 2: every row down to two
  function automatic logic [2*SUM_WIDTH-1:0] reduce(input logic [SUM_WIDTH-1:0] rows [ROWS]);
    logic [SUM_WIDTH-1:0] current [ROWS];
    logic [SUM_WIDTH-1:0] next [ROWS];
    int                   count;
    current = rows;
    count = ROWS;
    for (int l = 0; l < LEVELS; l++) begin
      next = '{default: '0};
      for (int g = 0; g < ROWS / 3; g++) begin
        if (g < count / 3) begin
          next[2 * g] = current[3 * g] ^ current[3 * g + 1] ^ current[3 * g + 2];
          next[2 * g + 1] = ((current[3 * g] & current[3 * g + 1]) | (current[3 * g] & current[3 * g + 2])
                             | (current[3 * g + 1] & current[3 * g + 2])) << 1;
        end
      end
      for (int r = 0; r < 2; r++) begin
        if (r < count % 3) begin
          next[2 * (count / 3) + r] = current[3 * (count / 3) + r];
        end
      end
      current = next;
      count = (count / 3) * 2 + count % 3;
    end
    return {current[1], current[0]};
  endfunction

  logic [SUM_WIDTH-1:0] stage_rows [ROWS];
  logic [SUM_WIDTH-1:0] sum_q;
  logic [SUM_WIDTH-1:1] carry_q;
  logic [SUM_WIDTH-1:0] reduced_carry;

  always_comb begin
    for (int i = 0; i < TERMS; i++) begin
      stage_rows[3 * i] = SUM_WIDTH'(term_sum[i]);
      stage_rows[3 * i + 1] = SUM_WIDTH'({term_carry[i], 1'b0});
      stage_rows[3 * i + 2] = SUM_WIDTH'({term_rest[i], 10'b0});
    end
    stage_rows[ROWS-1] = CONSTANT;
  end

  // The carry row's bit 0 is always zero, so it is not registered.
  logic [SUM_WIDTH-1:0] reduced_sum;

  assign {reduced_carry, reduced_sum} = reduce(stage_rows);

  always_ff @(posedge clk) begin
    sum_q <= reduced_sum;
    carry_q <= reduced_carry[SUM_WIDTH-1:1];
  end

  // stage 3: carry chain and saturation
  logic [SUM_WIDTH-1:0]         total;
  logic signed [HIGH_WIDTH-1:0] high;

  assign total = sum_q + {carry_q, 1'b0};
  assign high = total[SUM_WIDTH-1:SHIFT];

  always_comb begin
    if (high > UPPER) begin
      result = UPPER[15:0];
    end else if (high < LOWER) begin
      result = LOWER[15:0];
    end else begin
      result = high[15:0];
    end
  end

endmodule
