// Grade segment buffer and output FIFO against the frozen pair, cycle by cycle. Both pairs see
// the same sweeps, coefficient_ready pulses and out_ready; the datapath between them is a
// four-cycle delay of read_valid and read_last, as in the combiner, with random words, and
// coefficient_ready follows each coefficient_start by the weight queue's six cycles. Some sweeps
// are timed so that their segment 8, the first to find its slot full, is judged in the cycle of
// the sweep's first read, the race that decides between a zero fill and a drop.
module segment_compare_tb #(
  parameter int CYCLES = 400000
);

  localparam int W = 16;
  localparam int DATAPATH = 4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  // inverse FFT stream
  logic        spec_valid = 1'b0;
  logic [4:0]  spec_index = '0;
  logic [4:0]  spec_segment = '0;
  logic        spec_segment_last = 1'b0;
  logic        spec_sweep_first = 1'b0;
  logic        spec_sweep_last = 1'b0;
  logic [1:0]  spec_tag = '0;
  logic [63:0] spec_data = '0;
  logic        coefficient_ready;
  logic        out_ready = 1'b0;
  logic [32:0] datapath_word = '0;

  // one pair's outputs, grade in index 0 and frozen in index 1
  logic        coefficient_start [2];
  logic [2:0]  coefficient_slot [2];
  logic [7:0]  slot_accepted [2];
  logic        read_allow [2];
  logic        read_ready;
  logic        read_valid [2];
  logic        read_first [2];
  logic        read_zero [2];
  logic [2:0]  read_slot [2];
  logic        read_last [2];
  logic [W-1:0] read_a_re [2];
  logic [W-1:0] read_a_im [2];
  logic [W-1:0] read_b_re [2];
  logic [W-1:0] read_b_im [2];
  logic        sweep_drop [2];
  logic        segment_zero [2];
  logic [31:0] out_data [2];
  logic        out_valid [2];
  logic        out_last [2];
  logic        delivered [2];
  logic [DATAPATH-1:0] word_valid [2];
  logic [DATAPATH-1:0] word_last [2];
  logic [7:0]  slot_full [2];

  segment_buffer #(.SAMPLE_WIDTH(W)) u_grade_buffer (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .spec_valid (spec_valid), .spec_index (spec_index), .spec_segment (spec_segment),
    .spec_segment_last (spec_segment_last), .spec_sweep_first (spec_sweep_first),
    .spec_sweep_last (spec_sweep_last), .spec_tag (spec_tag),
    .a_re (spec_data[15:0]), .a_im (spec_data[31:16]), .b_re (spec_data[47:32]), .b_im (spec_data[63:48]),
    .coefficient_start (coefficient_start[0]), .coefficient_slot (coefficient_slot[0]),
    .coefficient_ready (coefficient_ready), .slot_accepted (slot_accepted[0]),
    .read_allow (read_allow[0]), .read_ready (read_ready), .read_valid (read_valid[0]), .read_first (read_first[0]),
    .read_zero (read_zero[0]), .read_slot (read_slot[0]), .read_last (read_last[0]),
    .read_a_re (read_a_re[0]), .read_a_im (read_a_im[0]), .read_b_re (read_b_re[0]), .read_b_im (read_b_im[0]),
    .sweep_drop (sweep_drop[0]), .segment_zero (segment_zero[0])
  );

  output_fifo #(.DEPTH(6)) u_grade_fifo (
    .clk (clk), .rst_n (rst_n),
    .reader_ready (read_ready), .read_allow (read_allow[0]),
    .write (word_valid[0][DATAPATH-1]), .write_data (datapath_word[31:0]), .write_last (word_last[0][DATAPATH-1]),
    .out_data (out_data[0]), .out_valid (out_valid[0]), .out_last (out_last[0]), .out_ready (out_ready),
    .delivered (delivered[0])
  );

  frozen_segment_buffer #(.SAMPLE_WIDTH(W)) u_frozen_buffer (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .spec_valid (spec_valid), .spec_index (spec_index), .spec_segment (spec_segment),
    .spec_segment_last (spec_segment_last), .spec_sweep_first (spec_sweep_first),
    .spec_sweep_last (spec_sweep_last), .spec_tag (spec_tag),
    .a_re (spec_data[15:0]), .a_im (spec_data[31:16]), .b_re (spec_data[47:32]), .b_im (spec_data[63:48]),
    .coefficient_start (coefficient_start[1]), .coefficient_slot (coefficient_slot[1]),
    .coefficient_ready (coefficient_ready), .slot_accepted (slot_accepted[1]),
    .read_allow (read_allow[1]), .read_valid (read_valid[1]), .read_first (read_first[1]),
    .read_zero (read_zero[1]), .read_slot (read_slot[1]), .read_last (read_last[1]),
    .read_a_re (read_a_re[1]), .read_a_im (read_a_im[1]), .read_b_re (read_b_re[1]), .read_b_im (read_b_im[1]),
    .sweep_drop (sweep_drop[1]), .segment_zero (segment_zero[1])
  );

  frozen_output_fifo #(.DEPTH(6)) u_frozen_fifo (
    .clk (clk), .rst_n (rst_n),
    .issue (read_valid[1]), .read_allow (read_allow[1]),
    .write (word_valid[1][DATAPATH-1]), .write_data (datapath_word[31:0]), .write_last (word_last[1][DATAPATH-1]),
    .out_data (out_data[1]), .out_valid (out_valid[1]), .out_last (out_last[1]), .out_ready (out_ready),
    .delivered (delivered[1])
  );

  assign slot_full[0] = u_grade_buffer.slot_full;
  assign slot_full[1] = u_frozen_buffer.slot_full;

  // datapath stand-in
  for (genvar p = 0; p < 2; p++) begin : g_datapath
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word_valid[p] <= '0;
        word_last[p] <= '0;
      end else begin
        word_valid[p] <= {word_valid[p][DATAPATH-2:0], read_valid[p]};
        word_last[p] <= {word_last[p][DATAPATH-2:0], read_valid[p] & read_last[p]};
      end
    end
  end

  always #5 clk = !clk;

  // weight queue stand-in
  logic [5:0] ready_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_delay <= '0;
    end else begin
      ready_delay <= {ready_delay[4:0], coefficient_start[1]};
    end
  end

  assign coefficient_ready = ready_delay[5];

  // stimulus styles, changed every few thousand cycles
  typedef enum int {SINK_FAST, SINK_RANDOM, SINK_STALLS, SINK_SLOW} sink_t;
  sink_t sink;
  int    stall_left;
  int    gap_percent;
  int    idle_left;
  int    word;
  int    segment;
  int    cycle;
  int    mismatches;
  int    drops;
  int    zero_fills;
  int    sweeps_delivered;
  int    words_out;
  logic  in_sweep;
  logic  sweep_valid;
  int    race;
  int    race_sweeps;
  int    races;

  function automatic string pair_state(input int p);
    return $sformatf("start %b slot %0d accepted %h allow %b read %b%b%b %0d %b %h %h %h %h drop %b zero %b out %h %b%b del %b full %h",
                     coefficient_start[p], coefficient_slot[p], slot_accepted[p], read_allow[p], read_valid[p],
                     read_first[p], read_zero[p], read_slot[p], read_last[p], read_a_re[p], read_a_im[p],
                     read_b_re[p], read_b_im[p], sweep_drop[p], segment_zero[p], out_data[p], out_valid[p],
                     out_last[p], delivered[p], slot_full[p]);
  endfunction

  initial begin
    in_sweep = 1'b0;
    idle_left = 10;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle % 5000 == 0) begin
        sink = sink_t'($urandom_range(0, 3));
        gap_percent = ($urandom_range(0, 2) == 0) ? 0 : $urandom_range(1, 60);
      end

      // sink
      case (sink)
        SINK_FAST: out_ready = 1'b1;
        SINK_RANDOM: out_ready = $urandom_range(0, 1);
        SINK_STALLS: begin
          if (stall_left > 0) begin
            stall_left--;
            out_ready = 1'b0;
          end else begin
            out_ready = 1'b1;
            if ($urandom_range(0, 199) == 0) begin
              stall_left = $urandom_range(50, 3000);
            end
          end
        end
        default: out_ready = ($urandom_range(0, 7) == 0);
      endcase

      // Race, over two sweeps: the sink takes every word while the first is read, and stops
      // when the words left in it match the reader's credit, so that the reader ends that sweep
      // with no credit and waits at the first word of the second. The sink takes a word again in
      // the cycle that segment 8 of the second sweep comes in.
      if (race == 1) begin
        out_ready = 1'b1;
        if (u_frozen_buffer.sweeps == 2'd2 && u_frozen_buffer.reader_started && u_frozen_buffer.read_segment == 5'd31
            && 32 - int'(u_frozen_buffer.read_word) == 6 - int'(u_frozen_fifo.used)) begin
          race = 3;
        end
      end
      if (race == 3 && u_frozen_buffer.sweeps == 2'd1 && !u_frozen_buffer.reader_started && !read_allow[1]) begin
        race = 2;
      end
      if (race >= 2) begin
        out_ready = 1'b0;
      end

      // sweeps of 32 segments of 32 words, with gaps between segments, some with no valid tag
      spec_valid = 1'b0;
      if (!in_sweep) begin
        if (idle_left > 0) begin
          idle_left--;
        end else begin
          in_sweep = 1'b1;
          sweep_valid = ($urandom_range(0, 9) != 0);
          segment = 0;
          word = 0;
          race_sweeps++;
          if (race != 0 && race_sweeps > 1) begin
            race = 0;
          end else if (race == 0 && $urandom_range(0, 3) == 0) begin
            race = 1;
            race_sweeps = 0;
            sweep_valid = 1'b1;
          end
          if (race != 0) begin
            gap_percent = 0;
            sweep_valid = 1'b1;
          end
        end
      end
      if (in_sweep && (word != 0 || $urandom_range(0, 99) >= gap_percent)) begin
        spec_valid = 1'b1;
        spec_index = 5'(word);
        spec_segment = 5'(segment);
        spec_segment_last = (word == 31);
        spec_sweep_first = (segment == 0 && word == 0);
        spec_sweep_last = (segment == 31 && word == 31);
        spec_tag = {1'($urandom), sweep_valid};
        spec_data = {$urandom, $urandom};
        if (race == 2 && segment == 8 && word == 0) begin
          out_ready = 1'b1;
          race = 0;
        end
        word++;
        if (word == 32) begin
          word = 0;
          segment++;
          if (segment == 32) begin
            in_sweep = 1'b0;
            // The last segment's coefficient_ready must come before the next sweep starts
            idle_left = ($urandom_range(0, 3) == 0 || race != 0) ? 48 : $urandom_range(48, 3000);
          end
        end
      end
      datapath_word = {1'($urandom), $urandom};

      // one reset, in the middle of a sweep
      if (cycle == CYCLES / 2) begin
        rst_n = 1'b0;
        in_sweep = 1'b0;
        race = 0;
        idle_left = 20;
      end else if (cycle == CYCLES / 2 + 3) begin
        rst_n = 1'b1;
      end
    end
    $display("segment_compare_tb: %0d cycles, %0d words out, %0d sweeps delivered, %0d drops, %0d zero fills, %0d races, %0d mismatching",
             CYCLES, words_out, sweeps_delivered, drops, zero_fills, races, mismatches);
    if (mismatches != 0) begin
      $fatal(1, "segment_compare_tb: FAILED");
    end
    if (drops == 0 || zero_fills == 0 || sweeps_delivered == 0 || races == 0) begin
      $fatal(1, "segment_compare_tb: FAILED, the stimulus missed a drop, a zero fill, a delivered sweep or a race");
    end
    $display("segment_compare_tb: PASSED");
    $finish;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      drops += int'(sweep_drop[1]);
      zero_fills += int'(segment_zero[1]);
      sweeps_delivered += int'(delivered[1]);
      words_out += int'(out_valid[1] && out_ready);
      races += int'(u_frozen_buffer.judge && u_frozen_buffer.slot_full[u_frozen_buffer.judge_slot]
                    && u_frozen_buffer.issue_first && !u_frozen_buffer.reader_started);
      if (pair_state(0) != pair_state(1)) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("segment_compare_tb: cycle %0d\n  grade  %s\n  frozen %s", cycle, pair_state(0), pair_state(1));
        end
      end
    end
  end

endmodule
