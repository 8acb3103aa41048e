// Estimator: per-segment powers and cross-power, their averages across sweeps, Jones weights and
// the phase reference chain. Each segment's sums are accumulated as its words stream in, onto the
// kept part of the stored averages that are read from u_state during the segment. The new
// averages are written back and solved at fixed cycles after the segment's last word, so that
// the weights leave 19 cycles and the reference 28 cycles after it.
module estimator #(
  parameter int SAMPLE_WIDTH = 16
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [3:0]                     avg_shift,
  input  logic                           spec_valid,
  input  logic [4:0]                     spec_index,
  input  logic [4:0]                     spec_segment,
  input  logic                           spec_segment_last,
  input  logic                           spec_sweep_first,
  input  logic                           spec_sweep_last,
  input  logic [1:0]                     spec_tag,
  input  logic signed [SAMPLE_WIDTH-1:0] a_re,
  input  logic signed [SAMPLE_WIDTH-1:0] a_im,
  input  logic signed [SAMPLE_WIDTH-1:0] b_re,
  input  logic signed [SAMPLE_WIDTH-1:0] b_im,
  output logic                           weights_valid,
  output logic [4:0]                     weights_segment,
  output logic signed [15:0]             w_a_re,
  output logic signed [15:0]             w_a_im,
  output logic signed [15:0]             w_b_re,
  output logic signed [15:0]             w_b_im,
  output logic                           reference_valid,
  output logic [4:0]                     reference_segment,
  output logic signed [15:0]             ref_re,
  output logic signed [15:0]             ref_im
);

  localparam int STATE_WIDTH = 2 * SAMPLE_WIDTH + 14;
  localparam int LOW_WIDTH = (STATE_WIDTH + 1) / 2;
  localparam int HIGH_WIDTH = STATE_WIDTH - LOW_WIDTH;
  localparam int LAST_STEP = 38;
  localparam int WRITE_FIRST = 6;
  localparam int WEIGHTS_STEP = 18;
  localparam int REFERENCE_STEP = 27;
  localparam int READ_FIRST = 14;
  localparam int MAX_SHIFT = 8;

  // Only words of valid sweeps count. Sums do not depend on the word order, so spec_index is unused.
  logic word_in;

  assign word_in = spec_valid && spec_tag[0];

  // Clock gate: open for every word and for as long as a segment is still in the pipeline
  logic gated_clk;
  logic busy;

  clock_gate u_clock_gate (
    .clk,
    .enable(word_in || busy),
    .test_enable(scan_en),
    .gated_clk
  );

  // Position of the word within its segment, and the sweep's averaging shift
  logic [4:0] position;
  logic [3:0] sweep_shift;
  logic [3:0] word_shift;

  assign word_shift = spec_sweep_first ? (avg_shift > 4'(MAX_SHIFT) ? 4'(MAX_SHIFT) : avg_shift) : sweep_shift;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      sweep_shift <= 4'd4;
    end else if (word_in) begin
      position <= spec_segment_last ? 5'd0 : position + 5'd1;
      sweep_shift <= word_shift;
    end
  end

  // Input registers. The samples are registered twice, once for the squares and once for the cross
  // products, so that each bit drives some twenty gates instead of forty.
  logic                           in_valid;
  logic                           in_last;
  logic [4:0]                     in_position;
  logic [4:0]                     in_segment;
  logic                           in_seed;
  logic [3:0]                     in_shift;
  logic signed [SAMPLE_WIDTH-1:0] in_square [4];
  logic signed [SAMPLE_WIDTH-1:0] in_cross [4];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= word_in;
    end
  end

  always_ff @(posedge gated_clk) begin
    in_last <= spec_segment_last;
    in_position <= position;
    in_segment <= spec_segment;
    in_seed <= spec_tag[1];
    in_shift <= word_shift;
    in_square <= '{a_re, a_im, b_re, b_im};
    in_cross <= '{a_re, a_im, b_re, b_im};
  end

  // Steps after the segment's last word: after_last[n] is high n cycles after it
  logic [LAST_STEP:1] after_last;
  logic [LAST_STEP:2] tail;

  assign after_last = {tail, in_valid && in_last};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
    end else begin
      tail <= after_last[LAST_STEP-1:1];
    end
  end

  logic [4:0] segment_number;
  logic       segment_zero;

  always_ff @(posedge gated_clk) begin
    if (after_last[1]) begin
      segment_number <= in_segment;
      segment_zero <= in_segment == 5'd0;
    end
  end

  // Stored averages: address {segment, quantity, half}, quantities A, B, C_re, C_im
  logic [4:0]  read_offset;
  logic        read_request;
  logic        write_request;
  logic [2:0]  write_index;
  logic [7:0]  state_address;
  logic [31:0] state_write_data;
  logic [31:0] state_read_data;
  logic signed [STATE_WIDTH-1:0] average [4];
  logic signed [STATE_WIDTH-1:0] write_average;

  assign read_offset = in_position - 5'(READ_FIRST);
  assign read_request = in_valid && !in_seed && read_offset < 5'd8;
  assign write_request = |after_last[WRITE_FIRST+7:WRITE_FIRST];

  always_comb begin
    write_index = '0;
    for (int i = 0; i < 8; i++) begin
      if (after_last[WRITE_FIRST+i]) begin
        write_index = 3'(i);
      end
    end
  end

  assign write_average = average[write_index[2:1]];
  assign state_write_data = write_index[0] ? 32'(write_average >>> 32) : write_average[31:0];
  assign state_address = write_request ? {segment_number, write_index} : {in_segment, read_offset[2:0]};

  sram_256x32 u_state (
    .clk0(gated_clk),
    .read0(read_request),
    .write0(write_request),
    .addr0(state_address),
    .wdata0(state_write_data),
    .rdata0(state_read_data),
    .clk1(gated_clk),
    .read1(1'b0),
    .addr1(8'd0),
    .rdata1()
  );

  // Kept part of each average, S + ~(S >>> k) + ~S[k-1] = S - round(S / 2**k), in two halves.
  // The lower half of S >>> k needs no more than bit 30 of S, so it is taken from the low word as
  // that arrives, a cycle ahead of the sum.
  logic       read_pending;
  logic       read_arrived;
  logic       read_high_pending;
  logic       read_high_arrived;
  logic [31:0] stored_low_word;
  logic [LOW_WIDTH-1:0] shifted_low_inverted;
  logic       round_carry;
  logic signed [STATE_WIDTH-1:0] stored;
  logic signed [STATE_WIDTH-1:0] stored_shifted;
  logic [LOW_WIDTH:0] kept_low_sum;
  logic [LOW_WIDTH-1:0] kept_low;
  logic       kept_carry;
  logic [HIGH_WIDTH-1:0] kept_high_stored;
  logic [HIGH_WIDTH-1:0] kept_high_shifted;
  logic [HIGH_WIDTH-1:0] kept_high;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_arrived <= 1'b0;
    end else begin
      read_pending <= read_request;
      read_arrived <= read_pending;
    end
  end

  always_ff @(posedge gated_clk) begin
    read_high_pending <= read_offset[0];
    read_high_arrived <= read_high_pending;
  end

  always_ff @(posedge gated_clk) begin
    if (read_arrived && !read_high_arrived) begin
      stored_low_word <= state_read_data;
      shifted_low_inverted <= ~LOW_WIDTH'(state_read_data >> sweep_shift);
      round_carry <= sweep_shift == 4'd0 ? 1'b1 : !state_read_data[3'(sweep_shift - 4'd1)];
    end
  end

  assign stored = {state_read_data[STATE_WIDTH-33:0], stored_low_word};
  assign stored_shifted = stored >>> sweep_shift;
  assign kept_low_sum = (LOW_WIDTH+1)'(stored_low_word[LOW_WIDTH-1:0])
      + (LOW_WIDTH+1)'(shifted_low_inverted)
      + (LOW_WIDTH+1)'(round_carry);

  always_ff @(posedge gated_clk) begin
    if (read_arrived && read_high_arrived) begin
      kept_low <= kept_low_sum[LOW_WIDTH-1:0];
      kept_carry <= kept_low_sum[LOW_WIDTH];
      kept_high_stored <= stored[STATE_WIDTH-1:LOW_WIDTH];
      kept_high_shifted <= ~stored_shifted[STATE_WIDTH-1:LOW_WIDTH];
    end
    kept_high <= kept_high_stored + kept_high_shifted + HIGH_WIDTH'(kept_carry);
  end

  // Powers and averages, with the kept parts joining at the words after their reads
  logic                 kept_valid;
  logic [4:0]           kept_offset;
  logic [3:0]           product_shift;
  logic [LOW_WIDTH-1:0] low_a;
  logic [LOW_WIDTH-1:0] low_b;

  assign kept_offset = in_position - 5'(READ_FIRST + 1);
  assign kept_valid = in_valid && !in_seed && kept_offset < 5'd7 && !kept_offset[0];
  assign product_shift = 4'(MAX_SHIFT) - (in_seed ? 4'd0 : in_shift);

  estimator_powers #(
    .SAMPLE_WIDTH(SAMPLE_WIDTH)
  ) u_powers (
    .clk(gated_clk),
    .rst_n,
    .word_valid(in_valid),
    .word_first(in_position == 5'd0),
    .word_last(in_last),
    .kept_valid,
    .kept_select(kept_offset[2:1]),
    .product_shift,
    .square_sample(in_square),
    .cross_sample(in_cross),
    .kept_low,
    .kept_high,
    .low_a,
    .low_b,
    .average
  );

  // Words of a segment are back to back, and the tail covers every step after its last word
  assign busy = in_valid || |tail;

  // Weights and reference
  estimator_solver #(
    .SAMPLE_WIDTH(SAMPLE_WIDTH),
    .LAST_STEP(LAST_STEP)
  ) u_solver (
    .clk(gated_clk),
    .rst_n,
    .after_last,
    .average,
    .low_a,
    .low_b,
    .segment_zero,
    .w_a_re,
    .w_a_im,
    .w_b_re,
    .w_b_im,
    .ref_re,
    .ref_im
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      weights_valid <= 1'b0;
      reference_valid <= 1'b0;
    end else begin
      weights_valid <= after_last[WEIGHTS_STEP];
      reference_valid <= after_last[REFERENCE_STEP];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (after_last[WEIGHTS_STEP]) begin
      weights_segment <= segment_number;
    end
    if (after_last[REFERENCE_STEP]) begin
      reference_segment <= segment_number;
    end
  end

  // Budgets: weights within 20 cycles and the reference within 32 cycles of the segment's last
  // word, unless a reset in between has discarded the segment
  logic segment_done;

  assign segment_done = spec_valid && spec_tag[0] && spec_segment_last;

  weights_budget: assert property (@(posedge clk) disable iff (!rst_n)
    $past(segment_done, 20) |->
      weights_valid || !rst_n || $past(weights_valid || !rst_n, 1)
      || $past(weights_valid || !rst_n, 2) || $past(weights_valid || !rst_n, 3)
      || $past(weights_valid || !rst_n, 4) || $past(weights_valid || !rst_n, 5)
      || $past(weights_valid || !rst_n, 6) || $past(weights_valid || !rst_n, 7)
      || $past(weights_valid || !rst_n, 8) || $past(weights_valid || !rst_n, 9)
      || $past(weights_valid || !rst_n, 10) || $past(weights_valid || !rst_n, 11)
      || $past(weights_valid || !rst_n, 12) || $past(weights_valid || !rst_n, 13)
      || $past(weights_valid || !rst_n, 14) || $past(weights_valid || !rst_n, 15)
      || $past(weights_valid || !rst_n, 16) || $past(weights_valid || !rst_n, 17)
      || $past(weights_valid || !rst_n, 18) || $past(weights_valid || !rst_n, 19))
    else $error("%m: segment weights later than 20 cycles");

  reference_budget: assert property (@(posedge clk) disable iff (!rst_n)
    $past(segment_done, 32) |->
      reference_valid || !rst_n || $past(reference_valid || !rst_n, 1)
      || $past(reference_valid || !rst_n, 2) || $past(reference_valid || !rst_n, 3)
      || $past(reference_valid || !rst_n, 4) || $past(reference_valid || !rst_n, 5)
      || $past(reference_valid || !rst_n, 6) || $past(reference_valid || !rst_n, 7)
      || $past(reference_valid || !rst_n, 8) || $past(reference_valid || !rst_n, 9)
      || $past(reference_valid || !rst_n, 10) || $past(reference_valid || !rst_n, 11)
      || $past(reference_valid || !rst_n, 12) || $past(reference_valid || !rst_n, 13)
      || $past(reference_valid || !rst_n, 14) || $past(reference_valid || !rst_n, 15)
      || $past(reference_valid || !rst_n, 16) || $past(reference_valid || !rst_n, 17)
      || $past(reference_valid || !rst_n, 18) || $past(reference_valid || !rst_n, 19)
      || $past(reference_valid || !rst_n, 20) || $past(reference_valid || !rst_n, 21)
      || $past(reference_valid || !rst_n, 22) || $past(reference_valid || !rst_n, 23)
      || $past(reference_valid || !rst_n, 24) || $past(reference_valid || !rst_n, 25)
      || $past(reference_valid || !rst_n, 26) || $past(reference_valid || !rst_n, 27)
      || $past(reference_valid || !rst_n, 28) || $past(reference_valid || !rst_n, 29)
      || $past(reference_valid || !rst_n, 30) || $past(reference_valid || !rst_n, 31))
    else $error("%m: segment reference later than 32 cycles");

  // Interface rules the schedule relies on
  segment_framing: assert property (@(posedge clk) disable iff (!rst_n)
    word_in |-> spec_segment_last == (position == 5'd31))
    else $error("%m: segment_last not on the 32nd word of a segment");

  segment_contiguous: assert property (@(posedge clk) disable iff (!rst_n)
    position != 5'd0 |-> word_in)
    else $error("%m: words of a segment not back to back");

  sweep_first_aligned: assert property (@(posedge clk) disable iff (!rst_n)
    word_in && spec_sweep_first |-> position == 5'd0 && spec_segment == 5'd0)
    else $error("%m: sweep_first not on the first word of segment 0");

  sweep_last_aligned: assert property (@(posedge clk) disable iff (!rst_n)
    word_in && spec_sweep_last |-> spec_segment_last && spec_segment == 5'd31)
    else $error("%m: sweep_last not on the last word of segment 31");

  port_exclusive: assert property (@(posedge clk) disable iff (!rst_n)
    !(read_request && write_request))
    else $error("%m: read and write of u_state in one cycle");

  gate_quiet: assert property (@(posedge clk) disable iff (!rst_n)
    !(word_in || busy) |-> !weights_valid && !reference_valid)
    else $error("%m: clock stopped with an output valid");

endmodule
