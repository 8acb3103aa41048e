// Combiner: y = c_a * a + c_b * b for each word the segment buffer reads,
// with c_a and c_b the segment's coefficients from the weight queue, then the
// output FIFO and the east stream. The coefficients are loaded when the first
// word of a segment is one cycle past its read, and are zero for a
// zero-filled segment. The datapath and the queue run on a clock that stays on
// while any word or coefficient is in flight, and the FIFO and the pins run on
// the free clock.
module combiner #(
  parameter int SAMPLE_WIDTH = 16
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // segment buffer
  input  logic                           coefficient_start,
  input  logic [2:0]                     coefficient_slot,
  output logic                           coefficient_ready,
  input  logic [7:0]                     slot_accepted,
  output logic                           read_allow,
  input  logic                           read_ready,
  input  logic                           read_valid,
  input  logic                           read_first,
  input  logic                           read_zero,
  input  logic [2:0]                     read_slot,
  input  logic                           read_last,
  input  logic signed [SAMPLE_WIDTH-1:0] read_a_re,
  input  logic signed [SAMPLE_WIDTH-1:0] read_a_im,
  input  logic signed [SAMPLE_WIDTH-1:0] read_b_re,
  input  logic signed [SAMPLE_WIDTH-1:0] read_b_im,
  input  logic                           sweep_drop,
  input  logic                           segment_zero,

  // estimator
  input  logic                           weights_valid,
  input  logic [4:0]                     weights_segment,
  input  logic signed [15:0]             w_a_re,
  input  logic signed [15:0]             w_a_im,
  input  logic signed [15:0]             w_b_re,
  input  logic signed [15:0]             w_b_im,
  input  logic                           reference_valid,
  input  logic [4:0]                     reference_segment,
  input  logic signed [15:0]             ref_re,
  input  logic signed [15:0]             ref_im,

  // east stream
  output logic [31:0]                    out_data,
  output logic                           out_valid,
  output logic                           out_last,
  input  logic                           out_ready,

  // events
  output logic                           sweep_retired,
  output logic                           sweep_delivered,
  output logic                           sweep_dropped,
  output logic                           overflow
);

  localparam int W = SAMPLE_WIDTH;

  logic               datapath_clock;
  logic               datapath_enable;
  logic               coefficient_clock;
  logic               queue_busy;
  logic [7:0][2:0]    queue_digits [4];

  // word flags, one register a pipeline stage
  logic               read_q_valid;
  logic               read_q_first;
  logic               read_q_zero;
  logic [2:0]         read_q_slot;
  logic               read_q_last;
  logic [2:0]         stage_valid;
  logic [2:0]         stage_last;

  logic [7:0][2:0]    c_a_re;
  logic [7:0][2:0]    c_a_im;
  logic [7:0][2:0]    c_b_re;
  logic [7:0][2:0]    c_b_im;

  logic signed [W-1:0]  real_data [4];
  logic [7:0][2:0]      real_digits [4];
  logic signed [W-1:0]  imag_data [4];
  logic [7:0][2:0]      imag_digits [4];
  logic signed [15:0]   y_re;
  logic signed [15:0]   y_im;

  logic               drop_q;
  logic               overflow_q;

  // clock
  assign datapath_enable = weights_valid | reference_valid | coefficient_start | queue_busy | read_valid | read_q_valid
                           | (|stage_valid);

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clock)
  );

  weight_queue u_weight_queue (
    .clk               (datapath_clock),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .weights_valid     (weights_valid),
    .weights_segment   (weights_segment),
    .w_a_re            (w_a_re),
    .w_a_im            (w_a_im),
    .w_b_re            (w_b_re),
    .w_b_im            (w_b_im),
    .reference_valid   (reference_valid),
    .reference_segment (reference_segment),
    .ref_re            (ref_re),
    .ref_im            (ref_im),
    .slot_accepted     (slot_accepted),
    .coefficient_start (coefficient_start),
    .coefficient_slot  (coefficient_slot),
    .coefficient_ready (coefficient_ready),
    .read_slot         (read_q_slot),
    .read_digits       (queue_digits),
    .busy              (queue_busy)
  );

  // word flags through the pipeline
  always_ff @(posedge datapath_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_q_valid <= 1'b0;
      stage_valid <= '0;
    end else begin
      read_q_valid <= read_valid;
      stage_valid <= {stage_valid[1:0], read_q_valid};
    end
  end

  always_ff @(posedge datapath_clock) begin
    read_q_first <= read_first;
    read_q_zero <= read_zero;
    read_q_slot <= read_slot;
    read_q_last <= read_last;
    stage_last <= {stage_last[1:0], read_q_last};
  end

  // coefficients of the segment entering the products, as Booth digits
  clock_gate u_coefficient_gate (
    .clk         (datapath_clock),
    .enable      (read_q_valid & read_q_first),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clock)
  );

  always_ff @(posedge coefficient_clock) begin
    if (read_q_zero) begin
      c_a_re <= '0;
      c_a_im <= '0;
      c_b_re <= '0;
      c_b_im <= '0;
    end else begin
      c_a_re <= queue_digits[0];
      c_a_im <= queue_digits[1];
      c_b_re <= queue_digits[2];
      c_b_im <= queue_digits[3];
    end
  end

  // y_re = c_a_re a_re - c_a_im a_im + c_b_re b_re - c_b_im b_im
  assign real_data = '{read_a_re, read_a_im, read_b_re, read_b_im};
  assign real_digits = '{c_a_re, c_a_im, c_b_re, c_b_im};

  // y_im = c_a_re a_im + c_a_im a_re + c_b_re b_im + c_b_im b_re
  assign imag_data = '{read_a_im, read_a_re, read_b_im, read_b_re};
  assign imag_digits = '{c_a_re, c_a_im, c_b_re, c_b_im};

  dot_product #(
    .TERMS      (4),
    .DATA_WIDTH (W),
    .SHIFT      (W - 1),
    .SUBTRACT   (4'b1010)
  ) u_real (
    .clk         (datapath_clock),
    .data        (real_data),
    .digit       (real_digits),
    .result      (y_re)
  );

  dot_product #(
    .TERMS      (4),
    .DATA_WIDTH (W),
    .SHIFT      (W - 1)
  ) u_imag (
    .clk         (datapath_clock),
    .data        (imag_data),
    .digit       (imag_digits),
    .result      (y_im)
  );

  output_fifo #(
    .DEPTH (6)
  ) u_output_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .reader_ready (read_ready),
    .read_allow   (read_allow),
    .write        (stage_valid[2]),
    .write_data   ({y_im, y_re}),
    .write_last   (stage_last[2]),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_last     (out_last),
    .out_ready    (out_ready),
    .delivered    (sweep_delivered)
  );

  // events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_q <= 1'b0;
      overflow_q <= 1'b0;
    end else begin
      drop_q <= sweep_drop;
      overflow_q <= sweep_drop | segment_zero;
    end
  end

  assign sweep_retired = sweep_delivered | drop_q;
  assign sweep_dropped = drop_q;
  assign overflow = overflow_q;

  // A sweep is dropped only while it has not started, which needs the reader
  // to lack credit since its first segment was ready. Then the pins hold an
  // older word with more behind it, never the previous sweep's last word, so
  // a drop and a delivery never fall in one cycle.
  one_retire_a_cycle: assert property (@(posedge clk) disable iff (!rst_n)
    !(drop_q && sweep_delivered))
    else $error("%m: a drop and a delivery in one cycle");

endmodule
