// Multiplies the words marked by `rotate` by (1 + j)/sqrt(2) and passes the
// others, rounding to WIDTH + 1 bits in four stages. The first stage forms
// re - im and re + im for a marked word, and each part is then a scaled_product
// with 46,341 (1/sqrt(2) with a 16-bit fraction) or with 65,536 to pass.
// The coefficient of each byte product comes from a rotate register of its
// own, which keeps the fan-out of each copy low enough for the 8.0 ns clock.
module ifft32_twiddle8 #(
  parameter int WIDTH = 16
) (
  input  logic                    clk,
  input  logic                    rotate,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic signed [WIDTH:0]   out_re,
  output logic signed [WIDTH:0]   out_im
);

  localparam logic [16:0] HALF_SQRT2 = 17'd46341;
  localparam logic [16:0] ONE = 17'd65536;

  logic signed [WIDTH:0] difference_q;
  logic signed [WIDTH:0] sum_q;
  logic [3:0]            rotate_q;
  logic [16:0]           coefficient_re;
  logic [16:0]           coefficient_im;

  // rotation operands
  always_ff @(posedge clk) begin
    rotate_q <= {4{rotate}};
    if (rotate) begin
      difference_q <= in_re - in_im;
      sum_q <= in_re + in_im;
    end else begin
      difference_q <= (WIDTH + 1)'(in_re);
      sum_q <= (WIDTH + 1)'(in_im);
    end
  end

  // copies 0 and 2 for the low bytes, 1 and 3 for the high parts
  assign coefficient_re[7:0] = rotate_q[0] ? HALF_SQRT2[7:0] : ONE[7:0];
  assign coefficient_re[16:8] = rotate_q[1] ? HALF_SQRT2[16:8] : ONE[16:8];
  assign coefficient_im[7:0] = rotate_q[2] ? HALF_SQRT2[7:0] : ONE[7:0];
  assign coefficient_im[16:8] = rotate_q[3] ? HALF_SQRT2[16:8] : ONE[16:8];

  scaled_product #(
    .IN_WIDTH  (WIDTH + 1),
    .OUT_WIDTH (WIDTH + 1),
    .SATURATE  (1'b0)
  ) u_product_re (
    .clk         (clk),
    .value       (difference_q),
    .coefficient (coefficient_re),
    .result      (out_re)
  );

  scaled_product #(
    .IN_WIDTH  (WIDTH + 1),
    .OUT_WIDTH (WIDTH + 1),
    .SATURATE  (1'b0)
  ) u_product_im (
    .clk         (clk),
    .value       (sum_q),
    .coefficient (coefficient_im),
    .result      (out_im)
  );

endmodule
