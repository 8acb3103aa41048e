// Radix-2 butterfly of a delay feedback stage. A word that this stage turns by -j comes in
// already turned as (im, ~re) and takes the missing one as a carry into the imaginary sum,
// and the delay words that the next unit turns leave turned the same way.
module fft_butterfly #(
  parameter int WIDTH = 16
) (
  input  logic                    phase,
  input  logic                    turned,
  input  logic                    turn_next,
  input  logic signed [WIDTH-1:0] delay_re,
  input  logic signed [WIDTH-1:0] delay_im,
  input  logic signed [WIDTH-1:0] x_re,
  input  logic signed [WIDTH-1:0] x_im,
  output logic signed [WIDTH-1:0] next_re,
  output logic signed [WIDTH-1:0] next_im,
  output logic signed [WIDTH-1:0] feed_re,
  output logic signed [WIDTH-1:0] feed_im
);

  logic signed [WIDTH:0]   sum_re;
  logic signed [WIDTH:0]   difference_re;
  logic signed [WIDTH+1:0] sum_im;
  logic signed [WIDTH+1:0] difference_im;
  logic signed [WIDTH-1:0] sent_re;
  logic signed [WIDTH-1:0] sent_im;

  // -j x = x_im - j x_re arrives as (x_im, ~x_re), so for a turned word the imaginary sum is
  // delay_im + x_im + 1 and the difference delay_im - x_im - 1. The carry enters below bit 0,
  // beside a one in the delay word, to keep each result one carry chain.
  assign sum_re = delay_re + x_re;
  assign difference_re = delay_re - x_re;
  assign sum_im = {delay_im[WIDTH-1], delay_im, 1'b1} + {x_im[WIDTH-1], x_im, turned};
  assign difference_im = {delay_im[WIDTH-1], delay_im, 1'b1} + {~x_im[WIDTH-1], ~x_im, !turned};

  // Delay words for the next unit's -j turn; they never pass an adder here
  assign sent_re = turn_next ? delay_im : delay_re;
  assign sent_im = turn_next ? ~delay_re : delay_im;

  // Halved and floored; the top WIDTH bits of a WIDTH + 1 bit sum never overflow
  assign next_re = phase ? sum_re[WIDTH:1] : sent_re;
  assign next_im = phase ? sum_im[WIDTH+1:2] : sent_im;
  assign feed_re = phase ? difference_re[WIDTH:1] : x_re;
  assign feed_im = phase ? difference_im[WIDTH+1:2] : x_im;

endmodule
