// One single-path delay feedback stage of the inverse FFT. While `second` is
// low, the input goes into the delay line and the differences waiting in it
// leave. While it is high, the input is the b of a butterfly whose a leaves
// the line, (a + b)/2 leaves the stage and (a - b)/2 goes into the line. With
// `rotate` b is taken as j * b. Results are rounded half up and saturated to
// WIDTH bits. Both controls come as two copies, bit 0 for the real part and
// bit 1 for the imaginary part, so that each copy drives half the muxes.
module ifft32_butterfly #(
  parameter int SPAN              = 16,
  parameter int IN_WIDTH          = 16,
  parameter int WIDTH             = 16,
  parameter bit ROTATE            = 1'b0,
  parameter bit ROTATED_SUM_LIMIT = 1'b1
) (
  input  logic                       clk,
  input  logic [1:0]                 second,
  input  logic [1:0]                 rotate,
  input  logic signed [IN_WIDTH-1:0] in_re,
  input  logic signed [IN_WIDTH-1:0] in_im,
  output logic signed [WIDTH-1:0]    out_re,
  output logic signed [WIDTH-1:0]    out_im
);

  localparam int SUM_WIDTH = IN_WIDTH + 2;
  localparam logic signed [IN_WIDTH:0] LIMIT_HIGH = (1 <<< (WIDTH - 1)) - 1;
  localparam logic signed [IN_WIDTH:0] LIMIT_LOW = -(1 <<< (WIDTH - 1));
  localparam logic signed [SUM_WIDTH-1:0] HALF = 1;

  // A WIDTH-bit sum can only overflow upwards, by one LSB, and only where it
  // subtracts. Wider inputs from a twiddle stage can leave the range both ways.
  // ROTATED_SUM_LIMIT is cleared where the rotated b never reaches the lowest
  // value, so that a_re - b_im cannot overflow either.
  localparam bit WIDE = IN_WIDTH > WIDTH;
  localparam bit SUM_RE_HIGH = WIDE || (ROTATE && ROTATED_SUM_LIMIT);
  localparam bit SUM_IM_HIGH = WIDE;
  localparam bit DIFFERENCE_HIGH = 1'b1;
  localparam bit ANY_LOW = WIDE;

  logic signed [IN_WIDTH-1:0]  delay_re [SPAN];
  logic signed [IN_WIDTH-1:0]  delay_im [SPAN];
  logic signed [IN_WIDTH-1:0]  a_re;
  logic signed [IN_WIDTH-1:0]  a_im;
  logic                        swap_re;
  logic                        swap_im;
  logic signed [SUM_WIDTH-1:0] a_re_wide;
  logic signed [SUM_WIDTH-1:0] a_im_wide;
  logic signed [SUM_WIDTH-1:0] b_re_wide;
  logic signed [SUM_WIDTH-1:0] b_im_wide;
  logic signed [SUM_WIDTH-1:0] sum_re;
  logic signed [SUM_WIDTH-1:0] sum_im;
  logic signed [SUM_WIDTH-1:0] difference_re;
  logic signed [SUM_WIDTH-1:0] difference_im;
  logic signed [WIDTH-1:0]     half_sum_re;
  logic signed [WIDTH-1:0]     half_sum_im;
  logic signed [WIDTH-1:0]     half_difference_re;
  logic signed [WIDTH-1:0]     half_difference_im;

  function automatic logic signed [WIDTH-1:0] halve(
    input logic signed [SUM_WIDTH-1:0] value,
    input bit                          limit_high,
    input bit                          limit_low
  );
    logic signed [IN_WIDTH:0] rounded;
    rounded = value[SUM_WIDTH-1:1];
    if (limit_high && rounded > LIMIT_HIGH) begin
      return LIMIT_HIGH[WIDTH-1:0];
    end
    if (limit_low && rounded < LIMIT_LOW) begin
      return LIMIT_LOW[WIDTH-1:0];
    end
    return rounded[WIDTH-1:0];
  endfunction

  assign a_re = delay_re[SPAN-1];
  assign a_im = delay_im[SPAN-1];
  assign swap_re = ROTATE && rotate[0];
  assign swap_im = ROTATE && rotate[1];

  // a + b and a - b with b or j * b, plus half an LSB
  assign a_re_wide = SUM_WIDTH'(a_re);
  assign a_im_wide = SUM_WIDTH'(a_im);
  assign b_re_wide = SUM_WIDTH'(in_re);
  assign b_im_wide = SUM_WIDTH'(in_im);

  always_comb begin
    if (swap_re) begin
      sum_re = a_re_wide - b_im_wide + HALF;
      difference_re = a_re_wide + b_im_wide + HALF;
    end else begin
      sum_re = a_re_wide + b_re_wide + HALF;
      difference_re = a_re_wide - b_re_wide + HALF;
    end
    if (swap_im) begin
      sum_im = a_im_wide + b_re_wide + HALF;
      difference_im = a_im_wide - b_re_wide + HALF;
    end else begin
      sum_im = a_im_wide + b_im_wide + HALF;
      difference_im = a_im_wide - b_im_wide + HALF;
    end
  end

  assign half_sum_re = halve(sum_re, SUM_RE_HIGH, ANY_LOW);
  assign half_sum_im = halve(sum_im, SUM_IM_HIGH, ANY_LOW);
  assign half_difference_re = halve(difference_re, DIFFERENCE_HIGH, ANY_LOW);
  assign half_difference_im = halve(difference_im, DIFFERENCE_HIGH, ANY_LOW);

  // delay line
  always_ff @(posedge clk) begin
    delay_re[0] <= second[0] ? IN_WIDTH'(half_difference_re) : in_re;
    delay_im[0] <= second[1] ? IN_WIDTH'(half_difference_im) : in_im;
    for (int i = 1; i < SPAN; i++) begin
      delay_re[i] <= delay_re[i-1];
      delay_im[i] <= delay_im[i-1];
    end
  end

  // stage output
  always_ff @(posedge clk) begin
    out_re <= second[0] ? half_sum_re : a_re[WIDTH-1:0];
    out_im <= second[1] ? half_sum_im : a_im[WIDTH-1:0];
  end

endmodule
