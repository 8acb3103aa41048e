// Sum of products of signed data and Q1.15 coefficients, rounded and saturated to plus or minus 32,767.
// Each coefficient arrives as its eight radix-4 Booth digits, formed ahead of
// the coefficient register, so stage 1 only picks and adds four rows for each
// byte product. Stage 2 sums the byte products in two column slices cut at
// bit SHIFT, and stage 3 adds the low slice's carry to the high slice and
// saturates. The result is (sum + 2**(SHIFT-1)) >> SHIFT, registered by the
// reader two edges after the operands.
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

  localparam int PRODUCT_WIDTH = DATA_WIDTH + 8;
  localparam int CARRY_WIDTH = $clog2(2 * TERMS + 1);
  localparam int LOW_WIDTH = SHIFT + CARRY_WIDTH;
  localparam int HIGH_WIDTH = DATA_WIDTH + 16 - SHIFT + $clog2(TERMS);
  localparam logic signed [HIGH_WIDTH:0] UPPER = 32767;
  localparam logic signed [HIGH_WIDTH:0] LOWER = -32767;

  logic signed [PRODUCT_WIDTH-1:0] low_product [TERMS];
  logic signed [PRODUCT_WIDTH-1:0] high_product [TERMS];
  logic        [LOW_WIDTH-1:0]     low_sum;
  logic signed [HIGH_WIDTH-1:0]    high_sum;
  logic        [CARRY_WIDTH-1:0]   carry_q;
  logic signed [HIGH_WIDTH-1:0]    high_q;
  logic signed [HIGH_WIDTH:0]      total;

  // stage 1: byte products
  // Digit d is {negative, double, single}. Digits 0 to 3 stand for the low
  // byte read as a signed value and digits 4 to 7 for the high byte plus bit
  // 7, so the two byte products still add up to the whole product. A negative
  // row is the complement of its magnitude, with its one added as a row of a
  // single bit. A term with its SUBTRACT bit set enters negated, by flipping
  // the sign of every digit.
  function automatic logic signed [PRODUCT_WIDTH-1:0] byte_product(
    input logic signed [DATA_WIDTH-1:0] value,
    input logic [3:0][2:0]              digits,
    input logic                         negate
  );
    logic signed [PRODUCT_WIDTH-1:0] total;
    logic signed [DATA_WIDTH:0]      magnitude;
    logic                            negative;
    total = '0;
    for (int d = 0; d < 4; d++) begin
      magnitude = (digits[d][0] ? (DATA_WIDTH + 1)'(value) : '0) | (digits[d][1] ? {value, 1'b0} : '0);
      negative = digits[d][2] ^ negate;
      magnitude = magnitude ^ {(DATA_WIDTH + 1){negative}};
      total = total + (PRODUCT_WIDTH'(magnitude) <<< (2 * d)) + (PRODUCT_WIDTH'(negative) << (2 * d));
    end
    return total;
  endfunction

  always_ff @(posedge clk) begin
    for (int i = 0; i < TERMS; i++) begin
      low_product[i] <= byte_product(data[i], digit[i][3:0], SUBTRACT[i]);
      high_product[i] <= byte_product(data[i], digit[i][7:4], SUBTRACT[i]);
    end
  end

  // stage 2: column slices below and above bit SHIFT
  always_comb begin
    low_sum = LOW_WIDTH'(1) << (SHIFT - 1);
    high_sum = '0;
    for (int i = 0; i < TERMS; i++) begin
      low_sum = low_sum + LOW_WIDTH'(low_product[i][SHIFT-1:0]);
      low_sum = low_sum + LOW_WIDTH'({high_product[i][SHIFT-9:0], 8'b0});
      high_sum = high_sum + HIGH_WIDTH'(low_product[i] >>> SHIFT);
      high_sum = high_sum + HIGH_WIDTH'(high_product[i] >>> (SHIFT - 8));
    end
  end

  always_ff @(posedge clk) begin
    carry_q <= low_sum[LOW_WIDTH-1:SHIFT];
    high_q <= high_sum;
  end

  // stage 3: carry in and saturation
  assign total = (HIGH_WIDTH + 1)'(high_q) + (HIGH_WIDTH + 1)'(carry_q);

  always_comb begin
    if (total > UPPER) begin
      result = UPPER[15:0];
    end else if (total < LOWER) begin
      result = LOWER[15:0];
    end else begin
      result = total[15:0];
    end
  end

endmodule
