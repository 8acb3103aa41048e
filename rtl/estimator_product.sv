// Product of two signed samples in three register stages, shifted left: product = x * y << shift.
// With x = Hx * 2**h + Lx and y = Hy * 2**h + Ly (L the h low bits), the first stage forms the four
// half-width products, the second adds them, the third shifts.
module estimator_product #(
  parameter int WIDTH = 16,
  parameter int SHIFT_MAX = 8,
  parameter int PRODUCT_WIDTH = 2 * WIDTH + SHIFT_MAX
) (
  input  logic                            clk,
  input  logic signed [WIDTH-1:0]         x,
  input  logic signed [WIDTH-1:0]         y,
  input  logic        [3:0]               shift,
  output logic signed [PRODUCT_WIDTH-1:0] product
);

  localparam int LOW_WIDTH = (WIDTH + 1) / 2;
  localparam int HIGH_WIDTH = WIDTH - LOW_WIDTH;

  // Stage 1: products of the halves
  logic signed [HIGH_WIDTH-1:0]   x_high;
  logic signed [HIGH_WIDTH-1:0]   y_high;
  logic        [LOW_WIDTH-1:0]    x_low;
  logic        [LOW_WIDTH-1:0]    y_low;
  logic signed [2*HIGH_WIDTH-1:0] high_high;
  logic        [2*LOW_WIDTH-1:0]  low_low;
  logic signed [WIDTH:0]          high_low;
  logic signed [WIDTH:0]          low_high;
  logic        [3:0]              shift_1;

  assign x_high = x[WIDTH-1:LOW_WIDTH];
  assign y_high = y[WIDTH-1:LOW_WIDTH];
  assign x_low = x[LOW_WIDTH-1:0];
  assign y_low = y[LOW_WIDTH-1:0];

  always_ff @(posedge clk) begin
    high_high <= x_high * y_high;
    low_low <= x_low * y_low;
    high_low <= x_high * $signed({1'b0, y_low});
    low_high <= y_high * $signed({1'b0, x_low});
    shift_1 <= shift;
  end

  // Stage 2: the outer products side by side, plus the two cross products
  logic signed [2*WIDTH-1:0] sum;
  logic signed [2*WIDTH-1:0] sum_q;
  logic        [3:0]         shift_2;

  assign sum = $signed({high_high, low_low})
      + ((2*WIDTH)'(high_low) <<< LOW_WIDTH)
      + ((2*WIDTH)'(low_high) <<< LOW_WIDTH);

  always_ff @(posedge clk) begin
    sum_q <= sum;
    shift_2 <= shift_1;
  end

  // Stage 3: the shift
  always_ff @(posedge clk) begin
    product <= PRODUCT_WIDTH'(sum_q) <<< shift_2;
  end

endmodule
