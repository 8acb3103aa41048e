// Separates channels a and b from each bin pair Z[k], Z[N-k] and applies the
// periodic Hann window of the 32-bin segment. The first stage forms the four
// exact sums and looks up the window coefficient of k[4:0], and a three-stage
// scaled_product per output multiplies, rounds and halves. Latency is four
// cycles, and the clock runs only while a pair is in the pipeline. Each
// product has a coefficient register of its own, since one register for all
// four drove too many multiplier inputs to meet the 8.0 ns clock.
module unpack #(
  parameter int SAMPLE_WIDTH = 16
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           pair_valid,
  input  logic                           pair_first,
  input  logic                           pair_last,
  input  logic [1:0]                     pair_tag,
  input  logic signed [SAMPLE_WIDTH-1:0] z_re,
  input  logic signed [SAMPLE_WIDTH-1:0] z_im,
  input  logic signed [SAMPLE_WIDTH-1:0] y_re,
  input  logic signed [SAMPLE_WIDTH-1:0] y_im,
  output logic                           bin_valid,
  output logic                           bin_first,
  output logic                           bin_last,
  output logic [1:0]                     bin_tag,
  output logic signed [SAMPLE_WIDTH-1:0] a_re,
  output logic signed [SAMPLE_WIDTH-1:0] a_im,
  output logic signed [SAMPLE_WIDTH-1:0] b_re,
  output logic signed [SAMPLE_WIDTH-1:0] b_im
);

  localparam int W = SAMPLE_WIDTH;
  localparam int LATENCY = 4;

  logic                  gated_clk;
  logic                  clock_enable;
  logic [LATENCY-1:0]    valid_pipe;
  logic [LATENCY-1:0]    first_pipe;
  logic [LATENCY-1:0]    last_pipe;
  logic [1:0]            tag_pipe [LATENCY];
  logic [4:0]            position;
  logic [4:0]            next_position;
  logic [15:0]           window;
  logic [15:0]           coefficient_a_re;
  logic [15:0]           coefficient_a_im;
  logic [15:0]           coefficient_b_re;
  logic [15:0]           coefficient_b_im;
  logic signed [W:0]     sum_a_re;
  logic signed [W:0]     sum_a_im;
  logic signed [W:0]     sum_b_re;
  logic signed [W:0]     sum_b_im;

  // clock gate
  assign clock_enable = pair_valid | (|valid_pipe);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // window position
  assign position = pair_first ? 5'd0 : next_position;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_position <= 5'd0;
    end else begin
      next_position <= position + 5'd1;
    end
  end

  // periodic Hann, round(32768 * sin(pi * m / 32) ** 2)
  always_comb begin
    case (position)
      5'd0:    window = 16'd0;
      5'd1:    window = 16'd315;
      5'd2:    window = 16'd1247;
      5'd3:    window = 16'd2761;
      5'd4:    window = 16'd4799;
      5'd5:    window = 16'd7282;
      5'd6:    window = 16'd10114;
      5'd7:    window = 16'd13188;
      5'd8:    window = 16'd16384;
      5'd9:    window = 16'd19580;
      5'd10:   window = 16'd22654;
      5'd11:   window = 16'd25486;
      5'd12:   window = 16'd27969;
      5'd13:   window = 16'd30007;
      5'd14:   window = 16'd31521;
      5'd15:   window = 16'd32453;
      5'd16:   window = 16'd32768;
      5'd17:   window = 16'd32453;
      5'd18:   window = 16'd31521;
      5'd19:   window = 16'd30007;
      5'd20:   window = 16'd27969;
      5'd21:   window = 16'd25486;
      5'd22:   window = 16'd22654;
      5'd23:   window = 16'd19580;
      5'd24:   window = 16'd16384;
      5'd25:   window = 16'd13188;
      5'd26:   window = 16'd10114;
      5'd27:   window = 16'd7282;
      5'd28:   window = 16'd4799;
      5'd29:   window = 16'd2761;
      5'd30:   window = 16'd1247;
      default: window = 16'd315;
    endcase
  end

  // channel sums
  always_ff @(posedge gated_clk) begin
    sum_a_re <= z_re + y_re;
    sum_a_im <= z_im - y_im;
    sum_b_re <= z_im + y_im;
    sum_b_im <= y_re - z_re;
    coefficient_a_re <= window;
    coefficient_a_im <= window;
    coefficient_b_re <= window;
    coefficient_b_im <= window;
  end

  // windowed products, saturated where a difference can reach full scale
  scaled_product #(
    .IN_WIDTH  (W + 1),
    .OUT_WIDTH (W),
    .SATURATE  (1'b0)
  ) u_product_a_re (
    .clk         (gated_clk),
    .value       (sum_a_re),
    .coefficient ({1'b0, coefficient_a_re}),
    .result      (a_re)
  );

  scaled_product #(
    .IN_WIDTH  (W + 1),
    .OUT_WIDTH (W),
    .SATURATE  (1'b1)
  ) u_product_a_im (
    .clk         (gated_clk),
    .value       (sum_a_im),
    .coefficient ({1'b0, coefficient_a_im}),
    .result      (a_im)
  );

  scaled_product #(
    .IN_WIDTH  (W + 1),
    .OUT_WIDTH (W),
    .SATURATE  (1'b0)
  ) u_product_b_re (
    .clk         (gated_clk),
    .value       (sum_b_re),
    .coefficient ({1'b0, coefficient_b_re}),
    .result      (b_re)
  );

  scaled_product #(
    .IN_WIDTH  (W + 1),
    .OUT_WIDTH (W),
    .SATURATE  (1'b1)
  ) u_product_b_im (
    .clk         (gated_clk),
    .value       (sum_b_im),
    .coefficient ({1'b0, coefficient_b_im}),
    .result      (b_im)
  );

  // control, delayed with the data
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      last_pipe <= '0;
      for (int i = 0; i < LATENCY; i++) begin
        tag_pipe[i] <= 2'b00;
      end
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], pair_valid};
      first_pipe <= {first_pipe[LATENCY-2:0], pair_first};
      last_pipe <= {last_pipe[LATENCY-2:0], pair_last};
      tag_pipe[0] <= pair_tag;
      for (int i = 1; i < LATENCY; i++) begin
        tag_pipe[i] <= tag_pipe[i-1];
      end
    end
  end

  assign bin_valid = valid_pipe[LATENCY-1];
  assign bin_first = first_pipe[LATENCY-1];
  assign bin_last = last_pipe[LATENCY-1];
  assign bin_tag = tag_pipe[LATENCY-1];

  // pairs come as whole sweeps
  pair_run: assert property (@(posedge clk) disable iff (!rst_n)
    pair_valid && !pair_last |=> pair_valid && !pair_first)
    else $error("%m: pair stream broken inside a sweep");

  pair_start: assert property (@(posedge clk) disable iff (!rst_n)
    (!pair_valid || pair_last) |=> !pair_valid || pair_first)
    else $error("%m: pair stream starts without pair_first");

  pair_end: assert property (@(posedge clk) disable iff (!rst_n)
    pair_valid && pair_last |-> position == 5'd31)
    else $error("%m: pair_last off a segment boundary");

endmodule
