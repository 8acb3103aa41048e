// Square of a signed sample in three register stages, shifted left: square = x**2 << shift.
// With x = H * 2**h + L (L the h low bits), x**2 = {H**2, L**2} + 2 H L * 2**h, so the first stage
// needs two half-width squares and one half-width product.
module estimator_square #(
  parameter int WIDTH = 16,
  parameter int SHIFT_MAX = 8,
  parameter int SQUARE_WIDTH = 2 * WIDTH + SHIFT_MAX
) (
  input  logic                           clk,
  input  logic signed [WIDTH-1:0]        x,
  input  logic        [3:0]              shift,
  output logic signed [SQUARE_WIDTH-1:0] square
);

  localparam int LOW_WIDTH = (WIDTH + 1) / 2;
  localparam int HIGH_WIDTH = WIDTH - LOW_WIDTH;

  // Stage 1: halves
  logic signed [HIGH_WIDTH-1:0]   high;
  logic        [LOW_WIDTH-1:0]    low;
  logic        [2*HIGH_WIDTH-1:0] high_square;
  logic        [2*LOW_WIDTH-1:0]  low_square;
  logic signed [WIDTH:0]          cross_product;
  logic        [3:0]              shift_1;

  assign high = x[WIDTH-1:LOW_WIDTH];
  assign low = x[LOW_WIDTH-1:0];

  always_ff @(posedge clk) begin
    high_square <= high * high;
    low_square <= low * low;
    cross_product <= high * $signed({1'b0, low});
    shift_1 <= shift;
  end

  // Stage 2: the halves' squares side by side, plus twice their product
  logic signed [2*WIDTH-1:0] sum;
  logic signed [2*WIDTH-1:0] sum_q;
  logic        [3:0]         shift_2;

  assign sum = $signed({high_square, low_square}) + ((2*WIDTH)'(cross_product) <<< (LOW_WIDTH + 1));

  always_ff @(posedge clk) begin
    sum_q <= sum;
    shift_2 <= shift_1;
  end

  // Stage 3: the shift
  always_ff @(posedge clk) begin
    square <= SQUARE_WIDTH'(sum_q) <<< shift_2;
  end

endmodule
