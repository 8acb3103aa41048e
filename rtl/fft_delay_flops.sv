// Delay line of a few words in flip-flops.
module fft_delay_flops #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 32
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] feed_re,
  input  logic signed [WIDTH-1:0] feed_im,
  output logic signed [WIDTH-1:0] delay_re,
  output logic signed [WIDTH-1:0] delay_im
);

  logic [2*WIDTH-1:0] line [DEPTH];

  always_ff @(posedge clk) begin
    line[0] <= {feed_im, feed_re};
    for (int i = 1; i < DEPTH; i++) begin
      line[i] <= line[i-1];
    end
  end

  assign delay_re = line[DEPTH-1][WIDTH-1:0];
  assign delay_im = line[DEPTH-1][2*WIDTH-1:WIDTH];

endmodule
