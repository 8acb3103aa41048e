// Radix-2 butterfly of a delay feedback stage, with the -j turn of the second stage of a pair.
module fft_butterfly #(
  parameter int WIDTH = 16
) (
  input  logic                    phase,
  input  logic                    rotate,
  input  logic signed [WIDTH-1:0] delay_re,
  input  logic signed [WIDTH-1:0] delay_im,
  input  logic signed [WIDTH-1:0] x_re,
  input  logic signed [WIDTH-1:0] x_im,
  output logic signed [WIDTH-1:0] next_re,
  output logic signed [WIDTH-1:0] next_im,
  output logic signed [WIDTH-1:0] feed_re,
  output logic signed [WIDTH-1:0] feed_im
);

  logic signed [WIDTH-1:0] turned_re;
  logic signed [WIDTH-1:0] other;
  logic signed [WIDTH:0]   sum_re;
  logic signed [WIDTH:0]   difference_re;
  logic signed [WIDTH:0]   plus_im;
  logic signed [WIDTH:0]   minus_im;
  logic signed [WIDTH:0]   sum_im;
  logic signed [WIDTH:0]   difference_im;

  // -j x = x_im - j x_re, so with rotate the imaginary sum and difference trade places
  assign turned_re = rotate ? x_im : x_re;
  assign other = rotate ? x_re : x_im;

  assign sum_re = delay_re + turned_re;
  assign difference_re = delay_re - turned_re;
  assign plus_im = delay_im + other;
  assign minus_im = delay_im - other;
  assign sum_im = rotate ? minus_im : plus_im;
  assign difference_im = rotate ? plus_im : minus_im;

  // Halved and floored; the top WIDTH bits of a WIDTH + 1 bit sum never overflow
  assign next_re = phase ? sum_re[WIDTH:1] : delay_re;
  assign next_im = phase ? sum_im[WIDTH:1] : delay_im;
  assign feed_re = phase ? difference_re[WIDTH:1] : x_re;
  assign feed_im = phase ? difference_im[WIDTH:1] : x_im;

endmodule
