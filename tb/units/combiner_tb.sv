// Unit bench of the segment buffer and the combiner against model/combiner.py.
module combiner_tb;

  parameter int SAMPLE_WIDTH = 16;
  localparam int W = SAMPLE_WIDTH;
  localparam int MAX_EXPECTED = 40000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;

  // inverse FFT stream
  logic        spec_valid = 1'b0;
  logic [4:0]  spec_index = '0;
  logic [4:0]  spec_segment = '0;
  logic        spec_segment_last = 1'b0;
  logic        spec_sweep_first = 1'b0;
  logic        spec_sweep_last = 1'b0;
  logic [1:0]  spec_tag = '0;
  logic signed [W-1:0] a_re = '0;
  logic signed [W-1:0] a_im = '0;
  logic signed [W-1:0] b_re = '0;
  logic signed [W-1:0] b_im = '0;

  // estimator
  logic        weights_valid = 1'b0;
  logic [4:0]  weights_segment = '0;
  logic signed [15:0] w_a_re = '0;
  logic signed [15:0] w_a_im = '0;
  logic signed [15:0] w_b_re = '0;
  logic signed [15:0] w_b_im = '0;
  logic        reference_valid = 1'b0;
  logic [4:0]  reference_segment = '0;
  logic signed [15:0] ref_re = '0;
  logic signed [15:0] ref_im = '0;

  // east stream and events
  logic [31:0] out_data;
  logic        out_valid;
  logic        out_last;
  logic        out_ready = 1'b0;
  logic        sweep_retired;
  logic        sweep_delivered;
  logic        sweep_dropped;
  logic        overflow;

  // between the two units
  logic        coefficient_start;
  logic [2:0]  coefficient_slot;
  logic        coefficient_ready;
  logic [7:0]  slot_accepted;
  logic        read_allow;
  logic        read_valid;
  logic        read_first;
  logic        read_zero;
  logic [2:0]  read_slot;
  logic        read_last;
  logic signed [W-1:0] read_a_re;
  logic signed [W-1:0] read_a_im;
  logic signed [W-1:0] read_b_re;
  logic signed [W-1:0] read_b_im;
  logic        sweep_drop;
  logic        segment_zero;

  segment_buffer #(
    .SAMPLE_WIDTH (W)
  ) u_segment_buffer (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .spec_valid        (spec_valid),
    .spec_index        (spec_index),
    .spec_segment      (spec_segment),
    .spec_segment_last (spec_segment_last),
    .spec_sweep_first  (spec_sweep_first),
    .spec_sweep_last   (spec_sweep_last),
    .spec_tag          (spec_tag),
    .a_re              (a_re),
    .a_im              (a_im),
    .b_re              (b_re),
    .b_im              (b_im),
    .coefficient_start (coefficient_start),
    .coefficient_slot  (coefficient_slot),
    .coefficient_ready (coefficient_ready),
    .slot_accepted     (slot_accepted),
    .read_allow        (read_allow),
    .read_valid        (read_valid),
    .read_first        (read_first),
    .read_zero         (read_zero),
    .read_slot         (read_slot),
    .read_last         (read_last),
    .read_a_re         (read_a_re),
    .read_a_im         (read_a_im),
    .read_b_re         (read_b_re),
    .read_b_im         (read_b_im),
    .sweep_drop        (sweep_drop),
    .segment_zero      (segment_zero)
  );

  combiner #(
    .SAMPLE_WIDTH (W)
  ) u_combiner (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .coefficient_start (coefficient_start),
    .coefficient_slot  (coefficient_slot),
    .coefficient_ready (coefficient_ready),
    .slot_accepted     (slot_accepted),
    .read_allow        (read_allow),
    .read_valid        (read_valid),
    .read_first        (read_first),
    .read_zero         (read_zero),
    .read_slot         (read_slot),
    .read_last         (read_last),
    .read_a_re         (read_a_re),
    .read_a_im         (read_a_im),
    .read_b_re         (read_b_re),
    .read_b_im         (read_b_im),
    .sweep_drop        (sweep_drop),
    .segment_zero      (segment_zero),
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
    .out_data          (out_data),
    .out_valid         (out_valid),
    .out_last          (out_last),
    .out_ready         (out_ready),
    .sweep_retired     (sweep_retired),
    .sweep_delivered   (sweep_delivered),
    .sweep_dropped     (sweep_dropped),
    .overflow          (overflow)
  );

  always #5 clk = ~clk;

  // expected transfers and event cycles
  int          transfer_cycle [MAX_EXPECTED];
  logic [31:0] transfer_word [MAX_EXPECTED];
  logic        transfer_last [MAX_EXPECTED];
  int          transfers_expected;
  int          event_cycle [4][MAX_EXPECTED];
  int          events_expected [4];
  string       event_name [4] = '{"dropped", "overflow", "delivered", "retired"};

  int          transfers;
  int          events [4];
  int          mismatches;
  int          zero_words;
  int          stall_cycles;
  int          cycle;
  int          phase_cycle;

  task automatic read_expected(input string path);
    int    file;
    int    fields;
    string kind;
    int    value_cycle;
    logic [31:0] value_word;
    logic  value_last;
    int    slot;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "combiner_tb: cannot open %s", path);
    end
    transfers_expected = 0;
    events_expected = '{0, 0, 0, 0};
    while (!$feof(file)) begin
      fields = $fscanf(file, "%s %d", kind, value_cycle);
      if (fields <= 0) begin
        break;
      end
      if (fields != 2) begin
        $fatal(1, "combiner_tb: unreadable line in %s", path);
      end
      if (kind == "T") begin
        fields = $fscanf(file, " %h %h\n", value_word, value_last);
        if (fields != 2 || transfers_expected == MAX_EXPECTED) begin
          $fatal(1, "combiner_tb: bad transfer line in %s", path);
        end
        transfer_cycle[transfers_expected] = value_cycle;
        transfer_word[transfers_expected] = value_word;
        transfer_last[transfers_expected] = value_last;
        transfers_expected++;
      end else begin
        case (kind)
          "D": slot = 0;
          "O": slot = 1;
          "V": slot = 2;
          "R": slot = 3;
          default: $fatal(1, "combiner_tb: unknown line kind %s in %s", kind, path);
        endcase
        event_cycle[slot][events_expected[slot]] = value_cycle;
        events_expected[slot]++;
      end
    end
    $fclose(file);
  endtask

  // Outputs are compared at the edge that ends each cycle; cycle counts from
  // the first cycle after a reset, as the model does.
  task automatic compare_cycle();
    logic [3:0] pulses;
    pulses = {sweep_retired, sweep_delivered, overflow, sweep_dropped};
    if (out_valid && out_ready) begin
      if (transfers >= transfers_expected) begin
        $display("combiner_tb: cycle %0d: extra word %08h last %b", cycle, out_data, out_last);
        mismatches++;
      end else if (phase_cycle != transfer_cycle[transfers] || out_data !== transfer_word[transfers]
                   || out_last !== transfer_last[transfers]) begin
        $display("combiner_tb: cycle %0d: word %0d is %08h last %b, expected %08h last %b in cycle %0d", cycle,
                 transfers, out_data, out_last, transfer_word[transfers], transfer_last[transfers],
                 transfer_cycle[transfers]);
        mismatches++;
      end
      if (out_data == 32'h0) begin
        zero_words++;
      end
      transfers++;
    end
    if (out_valid && !out_ready) begin
      stall_cycles++;
    end
    for (int k = 0; k < 4; k++) begin
      if (pulses[k]) begin
        if (events[k] >= events_expected[k] || event_cycle[k][events[k]] != phase_cycle) begin
          $display("combiner_tb: cycle %0d: unexpected %s pulse", cycle, event_name[k]);
          mismatches++;
        end
        events[k]++;
      end
    end
  endtask

  // The sink must see a held word while it stalls.
  held_while_stalled: assert property (@(posedge clk) disable iff (!rst_n)
    (out_valid && !out_ready) |=> (out_valid && $stable(out_data) && $stable(out_last)))
    else $error("combiner_tb: word changed while out_ready was low");

  // Four-state runs: no control output is unknown once out of reset.
  controls_known: assert property (@(posedge clk) disable iff (!rst_n)
    !$isunknown({out_valid, out_last, sweep_retired, sweep_delivered, sweep_dropped, overflow, read_allow, read_valid,
                 coefficient_start, coefficient_ready, slot_accepted, sweep_drop, segment_zero}))
    else $error("combiner_tb: unknown control output");

  data_known: assert property (@(posedge clk) disable iff (!rst_n)
    out_valid |-> !$isunknown(out_data))
    else $error("combiner_tb: unknown out_data while out_valid is high");

  initial begin
    string stimulus_path;
    string expected_path;
    int    stimulus_file;
    int    fields;
    logic [31:0] value [23];
    if (!$value$plusargs("stimulus=%s", stimulus_path)) begin
      $fatal(1, "combiner_tb: +stimulus=FILE is missing");
    end
    if (!$value$plusargs("expected=%s", expected_path)) begin
      $fatal(1, "combiner_tb: +expected=FILE is missing");
    end
    // a falling edge at time 0, so that the asynchronous resets act before the first clock
    rst_n = 1'b0;
    read_expected(expected_path);
    stimulus_file = $fopen(stimulus_path, "r");
    if (stimulus_file == 0) begin
      $fatal(1, "combiner_tb: cannot open %s", stimulus_path);
    end
    transfers = 0;
    events = '{0, 0, 0, 0};
    mismatches = 0;
    zero_words = 0;
    stall_cycles = 0;
    cycle = 0;
    phase_cycle = 0;

    // one line a cycle: reset, inverse FFT stream, weights, reference, out_ready
    @(posedge clk);
    while (!$feof(stimulus_file)) begin
      fields = $fscanf(stimulus_file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                       value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7], value[8],
                       value[9], value[10], value[11], value[12], value[13], value[14], value[15], value[16],
                       value[17], value[18], value[19], value[20], value[21], value[22]);
      if (fields <= 0) begin
        break;
      end
      if (fields != 23) begin
        $fatal(1, "combiner_tb: stimulus line %0d has %0d fields", cycle, fields);
      end
      #1;
      if (!rst_n && value[0][0]) begin
        phase_cycle = 0;
      end
      rst_n = value[0][0];
      spec_valid = value[1][0];
      spec_index = value[2][4:0];
      spec_segment = value[3][4:0];
      spec_segment_last = value[4][0];
      spec_sweep_first = value[5][0];
      spec_sweep_last = value[6][0];
      spec_tag = value[7][1:0];
      a_re = value[8][W-1:0];
      a_im = value[9][W-1:0];
      b_re = value[10][W-1:0];
      b_im = value[11][W-1:0];
      weights_valid = value[12][0];
      weights_segment = value[13][4:0];
      w_a_re = value[14][15:0];
      w_a_im = value[15][15:0];
      w_b_re = value[16][15:0];
      w_b_im = value[17][15:0];
      reference_valid = value[18][0];
      reference_segment = value[19][4:0];
      ref_re = value[20][15:0];
      ref_im = value[21][15:0];
      out_ready = value[22][0];
      @(posedge clk);
      if (rst_n) begin
        compare_cycle();
        phase_cycle++;
      end
      cycle++;
    end
    $fclose(stimulus_file);

    // summary
    for (int k = 0; k < 4; k++) begin
      if (events[k] != events_expected[k]) begin
        $display("combiner_tb: %0d %s pulses, expected %0d", events[k], event_name[k], events_expected[k]);
        mismatches++;
      end
    end
    if (transfers != transfers_expected) begin
      $display("combiner_tb: %0d words, expected %0d", transfers, transfers_expected);
      mismatches++;
    end
    $display("combiner_tb: %0d cycles, %0d words (%0d zero), %0d stalled cycles, %0d delivered, %0d dropped,",
             cycle, transfers, zero_words, stall_cycles, events[2], events[0]);
    $display("combiner_tb: %0d overflow pulses, %0d mismatches", events[1], mismatches);
    if (cycle == 0 || transfers_expected == 0) begin
      $fatal(1, "combiner_tb: nothing was checked");
    end
    if (mismatches != 0) begin
      $fatal(1, "combiner_tb: FAILED");
    end
    $display("combiner_tb: PASSED");
    $finish;
  end

endmodule
