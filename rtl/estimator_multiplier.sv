// Signed multiplier in three register stages, with an addend and a left shift of the result.
// product = (a * b + addend * 2**(2 * DIGIT_WIDTH)) << shift, three cycles after the operands.
// b is split into four digits (the top one signed), each partial sum stays within 24 bits for
// operands up to 17 x 17, and the addend must not carry the sum out of the product's range.
module estimator_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int ADDEND_WIDTH = 1,
  parameter int SHIFT_MAX = 0,
  parameter int PRODUCT_WIDTH = A_WIDTH + B_WIDTH + SHIFT_MAX
) (
  input  logic                            clk,
  input  logic signed [A_WIDTH-1:0]       a,
  input  logic signed [B_WIDTH-1:0]       b,
  input  logic        [ADDEND_WIDTH-1:0]  addend,
  input  logic        [3:0]               shift,
  output logic signed [PRODUCT_WIDTH-1:0] product
);

  localparam int DIGIT_WIDTH = (B_WIDTH + 3) / 4;
  localparam int TOP_WIDTH = B_WIDTH - 3 * DIGIT_WIDTH;
  localparam int PARTIAL_WIDTH = A_WIDTH + DIGIT_WIDTH + 1;
  localparam int PAIR_WIDTH = PARTIAL_WIDTH + DIGIT_WIDTH;
  localparam int FULL_WIDTH = A_WIDTH + B_WIDTH;
  localparam int UPPER_WIDTH = FULL_WIDTH - 2 * DIGIT_WIDTH;

  // Stage 1: one partial product per digit of b
  logic signed [PARTIAL_WIDTH-1:0] partial [4];
  logic        [ADDEND_WIDTH-1:0]  addend_1;
  logic        [3:0]               shift_1;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      partial[i] <= a * $signed({1'b0, b[i*DIGIT_WIDTH +: DIGIT_WIDTH]});
    end
    partial[3] <= a * $signed(b[B_WIDTH-1 -: TOP_WIDTH]);
    addend_1 <= addend;
    shift_1 <= shift;
  end

  // Stage 2: pairs of digits, the low bits of the lower digit passing through
  logic signed [PARTIAL_WIDTH-1:0] low_upper;
  logic signed [PARTIAL_WIDTH-1:0] high_upper;
  logic signed [PAIR_WIDTH-1:0]    pair_low;
  logic signed [PAIR_WIDTH-1:0]    pair_high;
  logic        [ADDEND_WIDTH-1:0]  addend_2;
  logic        [3:0]               shift_2;

  assign low_upper = (partial[0] >>> DIGIT_WIDTH) + partial[1];
  assign high_upper = (partial[2] >>> DIGIT_WIDTH) + partial[3];

  always_ff @(posedge clk) begin
    pair_low <= {low_upper, partial[0][DIGIT_WIDTH-1:0]};
    pair_high <= {high_upper, partial[2][DIGIT_WIDTH-1:0]};
    addend_2 <= addend_1;
    shift_2 <= shift_1;
  end

  // Stage 3: upper sum with the addend, then the shift
  logic signed [UPPER_WIDTH-1:0] upper;
  logic signed [FULL_WIDTH-1:0]  full;

  assign upper = UPPER_WIDTH'((pair_low >>> (2 * DIGIT_WIDTH)) + pair_high + PAIR_WIDTH'($signed({1'b0, addend_2})));
  assign full = {upper, pair_low[2*DIGIT_WIDTH-1:0]};

  always_ff @(posedge clk) begin
    if (SHIFT_MAX > 0) begin
      product <= PRODUCT_WIDTH'(full) <<< shift_2;
    end else begin
      product <= PRODUCT_WIDTH'(full);
    end
  end

endmodule
