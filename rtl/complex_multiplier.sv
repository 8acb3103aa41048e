// Product of a complex sample and a 17-bit twiddle, scaled by 2**-15, in three steps.
// The first step multiplies the sample by three slices of the twiddle (bits 5:0, 11:6 and
// the signed 16:12). The second adds the slice sums below and above bit 9 of the product
// shifted right by 6, apart, and the third adds the carry, so that the result is rounded
// half up, and saturates it to the sample width.
module complex_multiplier #(
  parameter int WIDTH = 16
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] x_re,
  input  logic signed [WIDTH-1:0] x_im,
  input  logic signed [16:0]      t_re,
  input  logic signed [16:0]      t_im,
  output logic signed [WIDTH-1:0] y_re,
  output logic signed [WIDTH-1:0] y_im
);

  localparam int SLICE_WIDTH = WIDTH + 8;
  localparam int TOP_WIDTH = WIDTH + 6;
  localparam int HIGH_WIDTH = WIDTH + 5;
  localparam logic signed [HIGH_WIDTH-1:0] LARGEST = HIGH_WIDTH'(2 ** (WIDTH - 1) - 1);
  localparam logic signed [HIGH_WIDTH-1:0] SMALLEST = HIGH_WIDTH'(-(2 ** (WIDTH - 1)));

  logic signed [6:0]             low_re;
  logic signed [6:0]             low_im;
  logic signed [6:0]             middle_re;
  logic signed [6:0]             middle_im;
  logic signed [4:0]             top_re;
  logic signed [4:0]             top_im;
  logic signed [SLICE_WIDTH-1:0] low_product_re;
  logic signed [SLICE_WIDTH-1:0] low_product_im;
  logic signed [SLICE_WIDTH-1:0] middle_product_re;
  logic signed [SLICE_WIDTH-1:0] middle_product_im;
  logic signed [TOP_WIDTH-1:0]   top_product_re;
  logic signed [TOP_WIDTH-1:0]   top_product_im;
  logic [10:0]                   below_re;
  logic [10:0]                   below_im;
  logic signed [HIGH_WIDTH-1:0]  above_re;
  logic signed [HIGH_WIDTH-1:0]  above_im;
  logic signed [2:0]             carry_re;
  logic signed [2:0]             carry_im;
  logic signed [HIGH_WIDTH-1:0]  high_re;
  logic signed [HIGH_WIDTH-1:0]  high_im;
  logic signed [HIGH_WIDTH-1:0]  rounded_re;
  logic signed [HIGH_WIDTH-1:0]  rounded_im;

  // Twiddle slices
  assign low_re = {1'b0, t_re[5:0]};
  assign low_im = {1'b0, t_im[5:0]};
  assign middle_re = {1'b0, t_re[11:6]};
  assign middle_im = {1'b0, t_im[11:6]};
  assign top_re = t_re[16:12];
  assign top_im = t_im[16:12];

  // Step 1: slice products
  always_ff @(posedge clk) begin
    low_product_re <= x_re * low_re - x_im * low_im;
    low_product_im <= x_re * low_im + x_im * low_re;
    middle_product_re <= x_re * middle_re - x_im * middle_im;
    middle_product_im <= x_re * middle_im + x_im * middle_re;
    top_product_re <= x_re * top_re - x_im * top_im;
    top_product_im <= x_re * top_im + x_im * top_re;
  end

  // Step 2: the product is low + 64 middle + 4096 top; bits 5:0 of low never reach bit 15
  assign below_re = low_product_re[14:6] + middle_product_re[8:0] + {top_product_re[2:0], 6'b0} + 11'd256;
  assign below_im = low_product_im[14:6] + middle_product_im[8:0] + {top_product_im[2:0], 6'b0} + 11'd256;
  assign above_re = (low_product_re >>> 15) + (middle_product_re >>> 9) + (top_product_re >>> 3);
  assign above_im = (low_product_im >>> 15) + (middle_product_im >>> 9) + (top_product_im >>> 3);

  always_ff @(posedge clk) begin
    carry_re <= {1'b0, below_re[10:9]};
    carry_im <= {1'b0, below_im[10:9]};
    high_re <= above_re;
    high_im <= above_im;
  end

  // Step 3: carry and saturation
  assign rounded_re = high_re + carry_re;
  assign rounded_im = high_im + carry_im;

  always_ff @(posedge clk) begin
    if (rounded_re > LARGEST) begin
      y_re <= LARGEST[WIDTH-1:0];
    end else if (rounded_re < SMALLEST) begin
      y_re <= SMALLEST[WIDTH-1:0];
    end else begin
      y_re <= rounded_re[WIDTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rounded_im > LARGEST) begin
      y_im <= LARGEST[WIDTH-1:0];
    end else if (rounded_im < SMALLEST) begin
      y_im <= SMALLEST[WIDTH-1:0];
    end else begin
      y_im <= rounded_im[WIDTH-1:0];
    end
  end

endmodule
