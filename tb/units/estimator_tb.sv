// Estimator unit bench: drives the model's sweeps and checks every segment's weights, reference and
// fade-hold level against the model, the latencies, and that the clock stops between sweeps.
`timescale 1ns/1ps

module estimator_tb;

  parameter int SAMPLE_WIDTH = 16;

  localparam int MAX_SWEEPS = 64;
  localparam int WORDS_PER_SWEEP = 1024;
  localparam int NO_RESET = 16'hffff;
  localparam int IDLE_LIMIT = 40;
  localparam int CONJUGATE_SEGMENT = 3;
  localparam int MAX_PRELOADS = 16;
  localparam int PRELOAD_DELAY = 100;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic                           spec_valid = 1'b0;
  logic [4:0]                     spec_index = '0;
  logic [4:0]                     spec_segment = '0;
  logic                           spec_segment_last = 1'b0;
  logic                           spec_sweep_first = 1'b0;
  logic                           spec_sweep_last = 1'b0;
  logic [1:0]                     spec_tag = '0;
  logic [3:0]                     avg_shift = 4'd4;
  logic signed [SAMPLE_WIDTH-1:0] a_re = '0;
  logic signed [SAMPLE_WIDTH-1:0] a_im = '0;
  logic signed [SAMPLE_WIDTH-1:0] b_re = '0;
  logic signed [SAMPLE_WIDTH-1:0] b_im = '0;
  logic                           weights_valid;
  logic [4:0]                     weights_segment;
  logic signed [15:0]             w_a_re;
  logic signed [15:0]             w_a_im;
  logic signed [15:0]             w_b_re;
  logic signed [15:0]             w_b_im;
  logic                           reference_valid;
  logic [4:0]                     reference_segment;
  logic signed [15:0]             ref_re;
  logic signed [15:0]             ref_im;

  estimator #(
    .SAMPLE_WIDTH(SAMPLE_WIDTH)
  ) u_dut (
    .clk,
    .rst_n,
    .scan_en(1'b0),
    .avg_shift,
    .spec_valid,
    .spec_index,
    .spec_segment,
    .spec_segment_last,
    .spec_sweep_first,
    .spec_sweep_last,
    .spec_tag,
    .a_re,
    .a_im,
    .b_re,
    .b_im,
    .weights_valid,
    .weights_segment,
    .w_a_re,
    .w_a_im,
    .w_b_re,
    .w_b_im,
    .reference_valid,
    .reference_segment,
    .ref_re,
    .ref_im
  );

  // Cases
  logic [47:0]  sweep_table [MAX_SWEEPS+1];
  logic [79:0]  word_table [MAX_SWEEPS*WORDS_PER_SWEEP];
  logic [111:0] expected_table [MAX_SWEEPS*32];
  logic [55:0]  preload_table [MAX_PRELOADS+1];
  int           sweep_count;
  int           preload_count;
  int           sweep_base [MAX_SWEEPS+1];

  initial begin
    string folder;
    int base;
    if (!$value$plusargs("cases=%s", folder)) begin
      $fatal(1, "FAIL estimator: no +cases=FOLDER");
    end
    $readmemh({folder, "/sweeps.hex"}, sweep_table);
    $readmemh({folder, "/words.hex"}, word_table);
    $readmemh({folder, "/expected.hex"}, expected_table);
    $readmemh({folder, "/preload.hex"}, preload_table);
    sweep_count = int'(sweep_table[0]);
    preload_count = int'(preload_table[0]);
    if (sweep_count < 1 || sweep_count > MAX_SWEEPS) begin
      $fatal(1, "FAIL estimator: cannot read %s", folder);
    end
    base = 0;
    for (int s = 0; s < sweep_count; s++) begin
      sweep_base[s] = base;
      if (sweep_table[s+1][0]) begin
        base += 32;
      end
    end
    sweep_base[sweep_count] = base;
  end

  // Checking state
  int  errors = 0;
  int  weights_next = 0;
  int  reference_next = 0;
  int  cycle = 0;
  int  weights_latency_max = 0;
  int  reference_latency_max = 0;
  int  idle_cycles = 0;
  int  idle_edges = 0;
  int  gated_edges = 0;
  int  conjugate_checked = 0;
  int  preloads_done = 0;
  real conjugate_gain = 0.0;
  int  done_cycles [$];
  int  reference_cycles [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // The unit's clock must stop once a segment's tail has passed
  always @(posedge u_dut.gated_clk) begin
    gated_edges++;
    if (idle_cycles > IDLE_LIMIT && !(spec_valid && spec_tag[0])) begin
      idle_edges++;
    end
  end

  always @(posedge clk) begin
    if (spec_valid && spec_tag[0]) begin
      idle_cycles <= 0;
    end else begin
      idle_cycles <= idle_cycles + 1;
    end
    if (rst_n && spec_valid && spec_tag[0] && spec_segment_last) begin
      done_cycles.push_back(cycle);
      reference_cycles.push_back(cycle);
    end
  end

  // The stored averages are never read before the unit has written them since its reset
  logic [255:0] state_written = '0;
  int           unwritten_reads = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      state_written <= '0;
    end else begin
      if (u_dut.u_state.write0) begin
        state_written[u_dut.u_state.addr0] <= 1'b1;
      end
      if (u_dut.u_state.read0 && !state_written[u_dut.u_state.addr0]) begin
        unwritten_reads++;
      end
    end
  end

  task automatic check_field(string what, int expected, int actual, int entry);
    if (expected != actual) begin
      errors++;
      if (errors <= 20) begin
        $display("MISMATCH %s entry %0d (sweep segment %0d): expected %0d, got %0d", what, entry, entry % 32,
                 expected, actual);
      end
    end
  endtask

  function automatic int field(logic [111:0] entry, int number);
    return int'($signed(entry[number*16 +: 16]));
  endfunction

  // No control output is unknown after reset, and no data output while its valid is high
  always @(negedge clk) begin
    if (rst_n && $isunknown({weights_valid, reference_valid})) begin
      errors++;
      $display("MISMATCH unknown valid at %0t", $time);
    end
    if (rst_n && weights_valid && $isunknown({weights_segment, w_a_re, w_a_im, w_b_re, w_b_im})) begin
      errors++;
      $display("MISMATCH unknown weights at %0t", $time);
    end
    if (rst_n && reference_valid && $isunknown({reference_segment, ref_re, ref_im})) begin
      errors++;
      $display("MISMATCH unknown reference at %0t", $time);
    end
  end

  always @(negedge clk) begin
    if (rst_n && weights_valid) begin
      logic [111:0] entry;
      int latency;
      entry = expected_table[weights_next];
      latency = cycle - done_cycles.pop_front();
      if (latency > weights_latency_max) begin
        weights_latency_max = latency;
      end
      check_field("weights_segment", weights_next % 32, int'(weights_segment), weights_next);
      check_field("w_a_re", field(entry, 0), int'(w_a_re), weights_next);
      check_field("w_a_im", field(entry, 1), int'(w_a_im), weights_next);
      check_field("w_b_re", field(entry, 2), int'(w_b_re), weights_next);
      check_field("w_b_im", field(entry, 3), int'(w_b_im), weights_next);
      if (weights_next == CONJUGATE_SEGMENT) begin
        real gain_re;
        real gain_im;
        // y = w_a a + w_b b with a = 1 and b = 2j
        gain_re = (real'(w_a_re) - 2.0 * real'(w_b_im)) / 32768.0;
        gain_im = (real'(w_a_im) + 2.0 * real'(w_b_re)) / 32768.0;
        conjugate_gain = $sqrt(gain_re * gain_re + gain_im * gain_im);
        conjugate_checked = 1;
        if (conjugate_gain < 2.23) begin
          errors++;
          $display("MISMATCH conjugate case: |y| = %f, 2.236 expected", conjugate_gain);
        end
      end
      weights_next++;
    end
    if (rst_n && reference_valid) begin
      logic [111:0] entry;
      int latency;
      entry = expected_table[reference_next];
      latency = cycle - reference_cycles.pop_front();
      if (latency > reference_latency_max) begin
        reference_latency_max = latency;
      end
      check_field("reference_segment", reference_next % 32, int'(reference_segment), reference_next);
      check_field("ref_re", field(entry, 4), int'(ref_re), reference_next);
      check_field("ref_im", field(entry, 5), int'(ref_im), reference_next);
      check_field("cross_level", field(entry, 6) & 16'hff, int'(u_dut.u_solver.u_reference.cross_level),
                  reference_next);
      reference_next++;
    end
  end

  // Stimulus
  task automatic idle(int count);
    repeat (count) begin
      spec_valid = 1'b0;
      spec_segment_last = 1'($urandom);
      spec_sweep_first = 1'($urandom);
      spec_sweep_last = 1'($urandom);
      spec_tag = 2'($urandom);
      spec_segment = 5'($urandom);
      spec_index = 5'($urandom);
      avg_shift = 4'($urandom);
      a_re = SAMPLE_WIDTH'($urandom);
      a_im = SAMPLE_WIDTH'($urandom);
      b_re = SAMPLE_WIDTH'($urandom);
      b_im = SAMPLE_WIDTH'($urandom);
      @(negedge clk);
    end
  endtask

  initial begin
    logic [47:0] sweep;
    logic [79:0] word;
    int reset_at;
    int gap;
    #1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    for (int s = 0; s < sweep_count; s++) begin
      sweep = sweep_table[s+1];
      reset_at = int'(sweep[47:32]);
      gap = int'(sweep[31:16]);
      // Stored averages that the case sets for this sweep, once the previous sweep's writes are done
      if (gap > PRELOAD_DELAY) begin
        idle(PRELOAD_DELAY);
        gap -= PRELOAD_DELAY;
        for (int p = 1; p <= preload_count; p++) begin
          if (int'(preload_table[p][55:40]) == s) begin
            u_dut.u_state.u_macro.mem[preload_table[p][39:32]] = preload_table[p][31:0];
            preloads_done++;
          end
        end
      end
      idle(gap);
      for (int k = 0; k < WORDS_PER_SWEEP; k++) begin
        if (k == reset_at) begin
          // Reset in mid-sweep: what follows starts again from the next sweep, which is a seed
          spec_valid = 1'b0;
          rst_n = 1'b0;
          repeat (4) @(negedge clk);
          weights_next = sweep_base[s+1];
          reference_next = sweep_base[s+1];
          done_cycles.delete();
          reference_cycles.delete();
          rst_n = 1'b1;
          break;
        end
        word = word_table[s*WORDS_PER_SWEEP + k];
        spec_valid = 1'b1;
        spec_tag = sweep[1:0];
        spec_segment = 5'(k / 32);
        spec_index = word[68:64];
        spec_segment_last = k % 32 == 31;
        spec_sweep_first = k == 0;
        spec_sweep_last = k == WORDS_PER_SWEEP - 1;
        avg_shift = k == 0 ? sweep[11:8] : sweep[15:12];
        a_re = SAMPLE_WIDTH'(word[63:48]);
        a_im = SAMPLE_WIDTH'(word[47:32]);
        b_re = SAMPLE_WIDTH'(word[31:16]);
        b_im = SAMPLE_WIDTH'(word[15:0]);
        @(negedge clk);
      end
    end
    idle(200);
    if (weights_next != sweep_base[sweep_count]) begin
      errors++;
      $display("MISMATCH %0d weights received, %0d expected", weights_next, sweep_base[sweep_count]);
    end
    if (reference_next != sweep_base[sweep_count]) begin
      errors++;
      $display("MISMATCH %0d references received, %0d expected", reference_next, sweep_base[sweep_count]);
    end
    if (unwritten_reads != 0) begin
      errors++;
      $display("MISMATCH %0d reads of stored averages before they were written", unwritten_reads);
    end
    if (preloads_done != preload_count) begin
      errors++;
      $display("MISMATCH %0d of %0d stored words preloaded", preloads_done, preload_count);
    end
    if (!conjugate_checked) begin
      errors++;
      $display("MISMATCH conjugate case not seen");
    end
    if (idle_edges != 0) begin
      errors++;
      $display("MISMATCH %0d clock edges more than %0d cycles after the last word", idle_edges, IDLE_LIMIT);
    end
    $display("FIGURE weights_latency_max %0d", weights_latency_max);
    $display("FIGURE reference_latency_max %0d", reference_latency_max);
    $display("FIGURE conjugate_gain %f", conjugate_gain);
    $display("FIGURE gated_clock_share %f", real'(gated_edges) / real'(cycle));
    if (errors == 0) begin
      $display("PASS estimator SAMPLE_WIDTH=%0d: %0d sweeps, %0d segments checked", SAMPLE_WIDTH, sweep_count,
               weights_next);
      $finish;
    end else begin
      $display("FAIL estimator SAMPLE_WIDTH=%0d: %0d mismatches", SAMPLE_WIDTH, errors);
      $fatal(1, "estimator bench failed");
    end
  end

endmodule
