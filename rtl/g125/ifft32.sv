// Streaming 32-point inverse FFT of one channel, one segment after another
// with no gap. Five radix-2^2 delay feedback butterflies with twiddle stages
// after the second and the fourth give each segment's local spectrum, scaled
// by 1/32, in bit-reversed order 45 cycles after its bins came in. A position
// counter, restarted by in_first, steers every stage, and a countdown from
// in_first starts the output framing of each sweep.
module ifft32 #(
  parameter int SAMPLE_WIDTH = 16
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           in_valid,
  input  logic                           in_first,
  input  logic                           in_last,
  input  logic [1:0]                     in_tag,
  input  logic signed [SAMPLE_WIDTH-1:0] in_re,
  input  logic signed [SAMPLE_WIDTH-1:0] in_im,
  output logic                           out_valid,
  output logic [4:0]                     out_index,
  output logic [4:0]                     out_segment,
  output logic                           out_segment_last,
  output logic                           out_sweep_first,
  output logic                           out_sweep_last,
  output logic [1:0]                     out_tag,
  output logic signed [SAMPLE_WIDTH-1:0] out_re,
  output logic signed [SAMPLE_WIDTH-1:0] out_im
);

  localparam int W = SAMPLE_WIDTH;
  localparam int LATENCY = 45;

  // Each stage takes its control one cycle ahead, from the input position
  // less the stage's distance from the input minus one. The controls of the
  // butterflies are held twice, once for each part, to halve their fan-out.
  localparam int AHEAD_BUTTERFLY2 = 16;
  localparam int AHEAD_TWIDDLE32 = 25;
  localparam int AHEAD_BUTTERFLY3 = 30;
  localparam int AHEAD_BUTTERFLY4 = 35;
  localparam int AHEAD_TWIDDLE8 = 38;
  localparam int AHEAD_BUTTERFLY5 = 42;

  logic                 gated_clk;
  logic                 clock_enable;
  logic                 start;
  logic [4:0]           count;
  logic [4:0]           position;
  logic [4:0]           ahead_butterfly2;
  logic [4:0]           ahead_twiddle32;
  logic [4:0]           ahead_butterfly3;
  logic [4:0]           ahead_butterfly4;
  logic [4:0]           ahead_twiddle8;
  logic [4:0]           ahead_butterfly5;
  logic [1:0]           second2;
  logic [4:0]           twiddle_position;
  logic [1:0]           rotate2;
  logic [1:0]           second3;
  logic [1:0]           second4;
  logic [1:0]           rotate4;
  logic                 rotate8;
  logic [1:0]           second5;
  logic [1:0]           rotate5;
  logic signed [W-1:0]  butterfly1_re;
  logic signed [W-1:0]  butterfly1_im;
  logic signed [W-1:0]  butterfly2_re;
  logic signed [W-1:0]  butterfly2_im;
  logic signed [W:0]    twiddle32_re;
  logic signed [W:0]    twiddle32_im;
  logic signed [W-1:0]  butterfly3_re;
  logic signed [W-1:0]  butterfly3_im;
  logic signed [W-1:0]  butterfly4_re;
  logic signed [W-1:0]  butterfly4_im;
  logic signed [W:0]    twiddle8_re;
  logic signed [W:0]    twiddle8_im;
  logic [5:0]           countdown;
  logic [1:0]           tag_hold;
  logic [9:0]           word;
  logic [9:0]           next_word;
  logic                 next_valid;

  // clock gate
  assign clock_enable = in_valid | out_valid;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // input position
  assign position = (in_valid && in_first) ? 5'd0 : count;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 5'd0;
    end else begin
      count <= position + 5'd1;
    end
  end

  // stage control
  assign ahead_butterfly2 = position - 5'(AHEAD_BUTTERFLY2);
  assign ahead_twiddle32 = position - 5'(AHEAD_TWIDDLE32);
  assign ahead_butterfly3 = position - 5'(AHEAD_BUTTERFLY3);
  assign ahead_butterfly4 = position - 5'(AHEAD_BUTTERFLY4);
  assign ahead_twiddle8 = position - 5'(AHEAD_TWIDDLE8);
  assign ahead_butterfly5 = position - 5'(AHEAD_BUTTERFLY5);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      second2 <= 2'b00;
      rotate2 <= 2'b00;
      twiddle_position <= 5'd0;
      second3 <= 2'b00;
      second4 <= 2'b00;
      rotate4 <= 2'b00;
      rotate8 <= 1'b0;
      second5 <= 2'b00;
      rotate5 <= 2'b00;
    end else begin
      second2 <= {2{ahead_butterfly2[3]}};
      rotate2 <= {2{ahead_butterfly2[4]}};
      twiddle_position <= ahead_twiddle32;
      second3 <= {2{ahead_butterfly3[2]}};
      second4 <= {2{ahead_butterfly4[1]}};
      rotate4 <= {2{ahead_butterfly4[2]}};
      rotate8 <= ahead_twiddle8[0] & ahead_twiddle8[2];
      second5 <= {2{ahead_butterfly5[0]}};
      rotate5 <= {2{ahead_butterfly5[1]}};
    end
  end

  // butterflies and twiddles
  ifft32_butterfly #(
    .SPAN     (16),
    .IN_WIDTH (W),
    .WIDTH    (W),
    .ROTATE   (1'b0)
  ) u_butterfly1 (
    .clk    (gated_clk),
    .second ({2{position[4]}}),
    .rotate (2'b00),
    .in_re  (in_re),
    .in_im  (in_im),
    .out_re (butterfly1_re),
    .out_im (butterfly1_im)
  );

  // The rotated b of butterfly 2 is a difference from butterfly 1, which never
  // reaches the lowest value, so its rotated sum needs no limit.
  ifft32_butterfly #(
    .SPAN              (8),
    .IN_WIDTH          (W),
    .WIDTH             (W),
    .ROTATE            (1'b1),
    .ROTATED_SUM_LIMIT (1'b0)
  ) u_butterfly2 (
    .clk    (gated_clk),
    .second (second2),
    .rotate (rotate2),
    .in_re  (butterfly1_re),
    .in_im  (butterfly1_im),
    .out_re (butterfly2_re),
    .out_im (butterfly2_im)
  );

  ifft32_twiddle32 #(
    .WIDTH (W)
  ) u_twiddle32 (
    .clk      (gated_clk),
    .position (twiddle_position),
    .in_re    (butterfly2_re),
    .in_im    (butterfly2_im),
    .out_re   (twiddle32_re),
    .out_im   (twiddle32_im)
  );

  ifft32_butterfly #(
    .SPAN     (4),
    .IN_WIDTH (W + 1),
    .WIDTH    (W),
    .ROTATE   (1'b0)
  ) u_butterfly3 (
    .clk    (gated_clk),
    .second (second3),
    .rotate (2'b00),
    .in_re  (twiddle32_re),
    .in_im  (twiddle32_im),
    .out_re (butterfly3_re),
    .out_im (butterfly3_im)
  );

  ifft32_butterfly #(
    .SPAN     (2),
    .IN_WIDTH (W),
    .WIDTH    (W),
    .ROTATE   (1'b1)
  ) u_butterfly4 (
    .clk    (gated_clk),
    .second (second4),
    .rotate (rotate4),
    .in_re  (butterfly3_re),
    .in_im  (butterfly3_im),
    .out_re (butterfly4_re),
    .out_im (butterfly4_im)
  );

  ifft32_twiddle8 #(
    .WIDTH (W)
  ) u_twiddle8 (
    .clk    (gated_clk),
    .rotate (rotate8),
    .in_re  (butterfly4_re),
    .in_im  (butterfly4_im),
    .out_re (twiddle8_re),
    .out_im (twiddle8_im)
  );

  ifft32_butterfly #(
    .SPAN     (1),
    .IN_WIDTH (W + 1),
    .WIDTH    (W),
    .ROTATE   (1'b1)
  ) u_butterfly5 (
    .clk    (gated_clk),
    .second (second5),
    .rotate (rotate5),
    .in_re  (twiddle8_re),
    .in_im  (twiddle8_im),
    .out_re (out_re),
    .out_im (out_im)
  );

  // output framing
  // The word count restarts at every start and never reaches 1,023 between
  // sweeps, so out_sweep_last needs no valid term.
  assign start = countdown == 6'd1;
  assign next_valid = start || (out_valid && !out_sweep_last);

  assign next_word = start ? 10'd0 : word + 10'd1;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      countdown <= 6'd0;
      tag_hold <= 2'b00;
      word <= 10'd0;
      out_valid <= 1'b0;
      out_segment_last <= 1'b0;
      out_sweep_first <= 1'b0;
      out_sweep_last <= 1'b0;
      out_tag <= 2'b00;
    end else begin
      if (in_valid && in_first) begin
        countdown <= 6'(LATENCY - 1);
        tag_hold <= in_tag;
      end else if (countdown != 6'd0) begin
        countdown <= countdown - 6'd1;
      end
      if (start) begin
        out_tag <= tag_hold;
      end
      word <= next_word;
      out_valid <= next_valid;
      out_segment_last <= next_valid && (&next_word[4:0]);
      out_sweep_first <= start;
      out_sweep_last <= &next_word;
    end
  end

  assign out_index = {word[0], word[1], word[2], word[3], word[4]};
  assign out_segment = word[9:5];

  // bins come as whole sweeps, and a restart never cuts into a sweep in flight
  sweep_run: assert property (@(posedge clk) disable iff (!rst_n)
    in_valid && !in_last |=> in_valid && !in_first)
    else $error("%m: input stream broken inside a sweep");

  sweep_start: assert property (@(posedge clk) disable iff (!rst_n)
    (!in_valid || in_last) |=> !in_valid || in_first)
    else $error("%m: input stream starts without in_first");

  sweep_end: assert property (@(posedge clk) disable iff (!rst_n)
    in_valid && in_last |-> position == 5'd31)
    else $error("%m: in_last off a segment boundary");

  restart_safe: assert property (@(posedge clk) disable iff (!rst_n)
    in_valid && in_first |-> countdown == 6'd0 && (count == 5'd0 || !out_valid))
    else $error("%m: sweep restarts while the last one is in the pipeline");

endmodule
