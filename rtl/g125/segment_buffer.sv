// Segment buffer: eight 32-word slots a channel, segment s in slot s mod 8.
// Each segment of a valid sweep is judged by its first word: it is written
// when its slot is free, zero-filled when its sweep has started to leave, and
// otherwise the whole sweep is dropped. The reader sends the segments to the
// combiner in order, each once its coefficients are ready and the output FIFO
// has room, and frees a slot with the read of its last word.
module segment_buffer #(
  parameter int SAMPLE_WIDTH = 16
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // inverse FFT stream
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

  // coefficients
  output logic                           coefficient_start,
  output logic [2:0]                     coefficient_slot,
  input  logic                           coefficient_ready,
  output logic [7:0]                     slot_accepted,

  // read stream
  input  logic                           read_allow,
  output logic                           read_ready,
  output logic                           read_valid,
  output logic                           read_first,
  output logic                           read_zero,
  output logic [2:0]                     read_slot,
  output logic                           read_last,
  output logic signed [SAMPLE_WIDTH-1:0] read_a_re,
  output logic signed [SAMPLE_WIDTH-1:0] read_a_im,
  output logic signed [SAMPLE_WIDTH-1:0] read_b_re,
  output logic signed [SAMPLE_WIDTH-1:0] read_b_im,

  // events
  output logic                           sweep_drop,
  output logic                           segment_zero
);

  localparam int W = SAMPLE_WIDTH;

  logic        input_clock;
  logic        control_clock;
  logic        input_enable;
  logic        control_enable;

  // input register
  logic        in_valid;
  logic        in_first;
  logic        in_last;
  logic        in_sweep_first;
  logic        in_tag_valid;
  logic [4:0]  in_segment;
  logic [4:0]  in_index;
  logic [31:0] in_word_a;
  logic [31:0] in_word_b;
  logic [7:0]  in_slot;
  logic        after_last;

  // writer
  logic        judge;
  logic [2:0]  judge_slot;
  logic        judge_full;
  logic [1:0]  committed;
  logic        accept;
  logic [1:0]  zero_fill_by_read;
  logic [1:0]  drop_by_read;
  logic        zero_fill;
  logic        drop;
  logic        start;
  logic [7:0]  earlier_slots;
  logic [7:0]  drop_release [2];
  logic        segment_write;
  logic        write;
  logic        writer_dropped;
  logic [5:0]  writer_eligible;

  // coefficient start, 33 cycles after each segment's last word
  logic        trigger_pending;
  logic [4:0]  trigger_count;
  logic [2:0]  trigger_slot;

  // reader
  logic [1:0]  sweeps;
  logic        reader_started;
  logic [4:0]  read_segment;
  logic [4:0]  read_word;
  logic [31:0] zero_segments;
  logic        eligible;
  logic        reader_ready;
  logic        issue;
  logic        at_first_word;
  logic        at_segment_end;
  logic        at_sweep_end;
  logic        segment_done;
  logic        sweep_done;
  logic        read_issued;
  logic [7:0]  read_release;
  logic [7:0]  slot_full;
  logic [1:0]  sweeps_next [2];
  logic [7:0]  slot_full_next [2];
  logic [31:0] zero_segments_next [2];

  logic [31:0] read_word_a;
  logic [31:0] read_word_b;

  // clocks
  assign input_enable = spec_valid | in_valid;
  assign control_enable = in_valid | trigger_pending | coefficient_start | coefficient_ready | (sweeps != 2'd0)
                          | read_issued;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_enable),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  // input register
  always_ff @(posedge input_clock or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      after_last <= 1'b0;
    end else begin
      in_valid <= spec_valid;
      if (spec_valid) begin
        after_last <= spec_segment_last;
      end
    end
  end

  // Segments come back to back, so the word after a segment's last opens the next one.
  always_ff @(posedge input_clock) begin
    in_first <= spec_sweep_first | after_last;
    in_last <= spec_segment_last;
    in_sweep_first <= spec_sweep_first;
    in_tag_valid <= spec_tag[0];
    in_segment <= spec_segment;
    in_index <= spec_index;
    in_word_a <= {16'(a_im), 16'(a_re)};
    in_word_b <= {16'(b_im), 16'(b_re)};
    // the slot as one bit of eight, so that the test of its flag needs no decoder
    in_slot <= 8'h01 << spec_segment[2:0];
  end

  // judgement of a segment by its first word
  assign judge = in_valid & in_first & in_tag_valid & (in_sweep_first | ~writer_dropped);
  assign judge_slot = in_segment[2:0];
  assign judge_full = (slot_full & in_slot) != '0;
  assign start = judge & in_sweep_first;

  // A sweep has started once a word of it is read, in an earlier cycle or in
  // this one, and only the sweep alone in the buffer can be the one being read.
  // Index 1 of each pair is the outcome with a word read in this cycle.
  assign committed[0] = ~in_sweep_first & (sweeps == 2'd1) & reader_started;
  assign committed[1] = ~in_sweep_first & (sweeps == 2'd1) & (reader_started | at_first_word);
  assign accept = judge & ~judge_full;
  assign zero_fill_by_read = {2{judge & judge_full}} & committed;
  assign drop_by_read = {2{judge & judge_full}} & ~committed;
  assign zero_fill = issue ? zero_fill_by_read[1] : zero_fill_by_read[0];
  assign drop = issue ? drop_by_read[1] : drop_by_read[0];

  // A dropped sweep owns the slots of the segments before the one judged, all
  // eight from segment 8 on.
  assign earlier_slots = (in_segment >= 5'd8) ? 8'hff : (8'h01 << in_segment[2:0]) - 8'h01;
  assign drop_release[0] = drop_by_read[0] ? earlier_slots : 8'h00;
  assign drop_release[1] = drop_by_read[1] ? earlier_slots : 8'h00;

  assign write = in_valid & (in_first ? accept : segment_write);

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      segment_write <= 1'b0;
      writer_dropped <= 1'b0;
      writer_eligible <= '0;
      slot_accepted <= '0;
    end else begin
      if (in_valid && in_first) begin
        segment_write <= accept;
      end
      // A dropped sweep sets no limit on the reader, which may still be on the sweep before.
      if (drop) begin
        writer_dropped <= 1'b1;
        writer_eligible <= 6'd32;
        slot_accepted <= '0;
      end else begin
        if (start) begin
          writer_dropped <= 1'b0;
          writer_eligible <= '0;
        end else if (coefficient_ready && !writer_dropped) begin
          writer_eligible <= writer_eligible + 6'd1;
        end
        if (judge) begin
          slot_accepted <= (slot_accepted & ~in_slot) | (accept ? in_slot : 8'h00);
        end
      end
    end
  end

  // coefficient_start is a register set 31 cycles after the last word is in the
  // input register, so it is high 33 cycles after that word was at the input.
  // The next segment's last word restarts the count in that same cycle.
  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      trigger_pending <= 1'b0;
      trigger_count <= '0;
      trigger_slot <= '0;
      coefficient_start <= 1'b0;
      coefficient_slot <= '0;
    end else begin
      if (in_valid && in_last && in_tag_valid) begin
        trigger_pending <= 1'b1;
        trigger_count <= '0;
        trigger_slot <= in_segment[2:0];
      end else if (trigger_pending) begin
        trigger_count <= trigger_count + 5'd1;
        trigger_pending <= trigger_count != 5'd31;
      end
      coefficient_start <= trigger_pending & (trigger_count == 5'd30);
      coefficient_slot <= trigger_slot;
    end
  end

  // reader: once the next sweep has begun, the sweep being read is complete
  assign eligible = (sweeps == 2'd2) | ({1'b0, read_segment} < writer_eligible);
  assign reader_ready = (sweeps != 2'd0) & eligible;
  assign issue = reader_ready & read_allow;
  assign at_first_word = (read_segment == 5'd0) & (read_word == 5'd0);
  assign at_segment_end = read_word == 5'd31;
  assign at_sweep_end = at_segment_end & (read_segment == 5'd31);
  assign segment_done = issue & at_segment_end;
  assign sweep_done = issue & at_sweep_end;
  assign read_zero = zero_segments[read_segment];
  assign read_release = (at_segment_end & ~read_zero) ? (8'h01 << read_segment[2:0]) : 8'h00;

  // Next values without and with a read in this cycle. read_allow comes from
  // the output FIFO across the die, so the read only picks one of the two.
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      sweeps_next[r] = sweeps + 2'(start) - 2'(drop_by_read[r]) - 2'(r == 1 && at_sweep_end);
      slot_full_next[r] = (slot_full & ~((r == 1) ? read_release : 8'h00) & ~drop_release[r])
                          | (accept ? in_slot : 8'h00);
      zero_segments_next[r] = zero_segments;
      if (r == 1 && at_sweep_end) begin
        zero_segments_next[r] = '0;
      end else if (zero_fill_by_read[r]) begin
        zero_segments_next[r][in_segment] = 1'b1;
      end
    end
  end

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      sweeps <= '0;
      reader_started <= 1'b0;
      read_segment <= '0;
      read_word <= '0;
      zero_segments <= '0;
      read_issued <= 1'b0;
      slot_full <= '0;
    end else begin
      sweeps <= issue ? sweeps_next[1] : sweeps_next[0];
      read_issued <= issue & ~read_zero;
      slot_full <= issue ? slot_full_next[1] : slot_full_next[0];
      zero_segments <= issue ? zero_segments_next[1] : zero_segments_next[0];
      if (issue) begin
        read_word <= read_word + 5'd1;
        reader_started <= ~sweep_done;
      end
      if (segment_done) begin
        read_segment <= read_segment + 5'd1;
      end
    end
  end

  assign read_ready = reader_ready;
  assign read_valid = issue;
  assign read_first = read_word == 5'd0;
  assign read_slot = read_segment[2:0];
  assign read_last = read_segment == 5'd31 && read_word == 5'd31;

  // memories
  sram_256x32 u_spectrum_a (
    .clk0   (input_clock),
    .read0  (1'b0),
    .write0 (write),
    .addr0  ({judge_slot, in_index}),
    .wdata0 (in_word_a),
    .rdata0 (),
    .clk1   (control_clock),
    .read1  (issue & ~read_zero),
    .addr1  ({read_segment[2:0], read_word}),
    .rdata1 (read_word_a)
  );

  sram_256x32 u_spectrum_b (
    .clk0   (input_clock),
    .read0  (1'b0),
    .write0 (write),
    .addr0  ({judge_slot, in_index}),
    .wdata0 (in_word_b),
    .rdata0 (),
    .clk1   (control_clock),
    .read1  (issue & ~read_zero),
    .addr1  ({read_segment[2:0], read_word}),
    .rdata1 (read_word_b)
  );

  assign read_a_re = read_word_a[W-1:0];
  assign read_a_im = read_word_a[16+W-1:16];
  assign read_b_re = read_word_b[W-1:0];
  assign read_b_im = read_word_b[16+W-1:16];

  // events
  assign sweep_drop = drop;
  assign segment_zero = zero_fill;

  // stream shape and bookkeeping
  at_most_two_sweeps: assert property (@(posedge clk) disable iff (!rst_n)
    !(sweeps == 2'd2 && start && !drop))
    else $error("%m: a third sweep in the buffer");

  zero_fill_not_at_sweep_end: assert property (@(posedge clk) disable iff (!rst_n)
    !(zero_fill && sweep_done))
    else $error("%m: a segment zero-filled while the reader closes its sweep");

  last_with_segment_last: assert property (@(posedge clk) disable iff (!rst_n)
    (spec_valid && spec_sweep_last) |-> (spec_segment_last && spec_segment == 5'd31))
    else $error("%m: sweep_last without the last word of segment 31");

endmodule
