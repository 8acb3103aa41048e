// Segment accumulator of one stored quantity, split into a lower and an upper half.
// The lower half adds the two products, the kept part of the old average and its own sum in one
// cycle, and the upper half follows a cycle later with the carries. With SUBTRACT the second product
// is subtracted. The new average is taken in the upper cycle of the segment's last word.
module estimator_accumulator #(
  parameter int PRODUCT_WIDTH = 40,
  parameter int STATE_WIDTH = 46,
  parameter int LOW_WIDTH = 23,
  parameter bit SUBTRACT = 1'b0,
  parameter int HIGH_WIDTH = STATE_WIDTH - LOW_WIDTH
) (
  input  logic                            clk,
  input  logic                            low_valid,
  input  logic                            low_first,
  input  logic signed [PRODUCT_WIDTH-1:0] product_1,
  input  logic signed [PRODUCT_WIDTH-1:0] product_2,
  input  logic                            kept_low_valid,
  input  logic        [LOW_WIDTH-1:0]     kept_low,
  input  logic                            high_valid,
  input  logic                            high_first,
  input  logic                            high_last,
  input  logic                            kept_high_valid,
  input  logic        [HIGH_WIDTH-1:0]    kept_high,
  output logic        [LOW_WIDTH-1:0]     low_sum,
  output logic signed [STATE_WIDTH-1:0]   average
);

  localparam int PART_WIDTH = PRODUCT_WIDTH - LOW_WIDTH;

  logic signed [PRODUCT_WIDTH-1:0] second;
  logic        [LOW_WIDTH+1:0]     low_total;
  logic        [1:0]               carry;
  logic signed [PART_WIDTH:0]      products_high;
  logic signed [HIGH_WIDTH-1:0]    high_sum;
  logic signed [HIGH_WIDTH-1:0]    high_total;

  // Lower half
  assign second = SUBTRACT ? ~product_2 : product_2;
  assign low_total = (low_first ? (LOW_WIDTH+2)'(0) : (LOW_WIDTH+2)'(low_sum))
      + (LOW_WIDTH+2)'(product_1[LOW_WIDTH-1:0])
      + (LOW_WIDTH+2)'(second[LOW_WIDTH-1:0])
      + (kept_low_valid ? (LOW_WIDTH+2)'(kept_low) : (LOW_WIDTH+2)'(0))
      + (LOW_WIDTH+2)'(SUBTRACT);

  always_ff @(posedge clk) begin
    if (low_valid) begin
      low_sum <= low_total[LOW_WIDTH-1:0];
      carry <= low_total[LOW_WIDTH+1:LOW_WIDTH];
      products_high <= $signed(product_1[PRODUCT_WIDTH-1:LOW_WIDTH]) + $signed(second[PRODUCT_WIDTH-1:LOW_WIDTH]);
    end
  end

  // Upper half
  assign high_total = (high_first ? HIGH_WIDTH'(0) : high_sum)
      + HIGH_WIDTH'(products_high)
      + (kept_high_valid ? $signed(kept_high) : HIGH_WIDTH'(0))
      + HIGH_WIDTH'($signed({1'b0, carry}));

  always_ff @(posedge clk) begin
    if (high_valid) begin
      high_sum <= high_total;
    end
    if (high_valid && high_last) begin
      average <= {high_total, low_sum};
    end
  end

endmodule
