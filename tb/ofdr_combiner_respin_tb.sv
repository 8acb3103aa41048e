`timescale 1ns/1ps
// Top-level testbench of either revision with FADE_HOLD, driven by the cases of +revision (default respin).
module ofdr_combiner_respin_tb;

  // register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_DELIVERED = 12'h00C;
  localparam logic [11:0] ADDRESS_DROPPED = 12'h010;
  localparam logic [11:0] ADDRESS_TWIDDLE = 12'h800;
  localparam logic [31:0] ID_VALUE = 32'h4F46_4452;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0040;
  localparam logic [31:0] STOPPED = 32'h0000_0001;
  localparam logic [31:0] PENDING = 32'h0000_0002;
  localparam logic [31:0] SAMPLE_RESET = 32'h0000_0004;
  localparam logic [31:0] OVERFLOW = 32'h0000_0100;
  localparam logic [31:0] EARLY_START = 32'h0000_0200;
  localparam logic [31:0] FADE_HOLD = 32'h0000_0400;
  localparam logic [31:0] STICKY = OVERFLOW | EARLY_START | FADE_HOLD;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_BYTE = 3'b000;
  localparam logic [2:0] SIZE_HALF = 3'b001;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  localparam int WORDS_PER_SWEEP = 1024;
  localparam int WORDS_PER_SEGMENT = 32;
  localparam int NONE = -1;

  // plan entries, written by model/make_cases.py
  localparam int PLAN_CYCLES = 0;
  localparam int PLAN_WORDS = 1;
  localparam int PLAN_DELIVERED = 2;
  localparam int PLAN_DROPPED = 3;
  localparam int PLAN_FINAL_STATUS = 4;
  localparam int PLAN_AVG_SHIFT = 5;
  localparam int PLAN_SEGMENT = 7;
  localparam int PLAN_RESET_SWEEP = 8;
  localparam int PLAN_RESET_WORD = 9;
  localparam int PLAN_RESET_CYCLES = 10;
  localparam int PLAN_STALLS = 11;
  localparam int PLAN_STALL = 12;
  localparam int PLAN_RANDOM_PERMILLE = 28;
  localparam int PLAN_RANDOM_CAP = 29;
  localparam int PLAN_EVENT = 30;
  localparam int PLAN_SEED = 40;
  localparam int PLAN_ZERO_SEGMENTS = 41;
  localparam int PLAN_FADE_BEFORE_RESET = 42;
  localparam int PLAN_FADE_AT_STOP = 43;
  localparam int PLAN_CLEARS = 44;
  localparam int PLAN_CLEAR_FIRST = 45;
  localparam int PLAN_CLEAR_STEP = 46;
  localparam int PLAN_CLEAR_SETS = 47;
  localparam int PLAN_CLEAR_GROUPS = 48;
  localparam int PLAN_CLEAR_PERIOD = 49;
  localparam int PLAN_WRITES = 64;
  localparam int PLAN_WRITE = 65;
  localparam int PLAN_PROBES = 80;
  localparam int PLAN_PROBE = 81;
  localparam int PLAN_DEPTH = 128;
  localparam int MAX_STALLS = 4;
  localparam int MAX_PROBES = 15;

  // A read 800 ns after a clear of FADE_HOLD comes after the next fade hold
  // has been taken, because a dark sweep holds a segment every 32 cycles
  // while the estimator takes it.
  localparam real CLEAR_READ_NS = 800.0;

  // case files
  localparam int STIMULUS_DEPTH = 1 << 16;
  localparam int EXPECTED_DEPTH = 1 << 14;
  logic [48:0] stimulus [STIMULUS_DEPTH];
  logic [33:0] expected [EXPECTED_DEPTH];
  logic [31:0] plan [PLAN_DEPTH];
  logic [31:0] twiddle [512];
  logic [31:0] twiddle_reload [512];
  string test;
  string revision;
  string case_folder;

  // design ports
  logic        clk_sample;
  logic        rst_sample_n;
  logic [13:0] in_sample_a;
  logic [13:0] in_sample_b;
  logic [15:0] in_phase;
  logic [3:0]  in_delay;
  logic        in_sweep_start;
  logic [31:0] out_data;
  logic        out_valid;
  logic        out_last;
  logic        out_ready;
  logic        hclk;
  logic        hresetn;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic [31:0] hwdata;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  ofdr_combiner dut (
    .clk_sample     (clk_sample),
    .rst_sample_n   (rst_sample_n),
    .in_sample_a    (in_sample_a),
    .in_sample_b    (in_sample_b),
    .in_phase       (in_phase),
    .in_delay       (in_delay),
    .in_sweep_start (in_sweep_start),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_last       (out_last),
    .out_ready      (out_ready),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hburst         (hburst),
    .hprot          (hprot),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // one slave on the bus
  assign hready = hreadyout;

  // failures
  int errors;
  int reported;

  function automatic void fail(input string message);
    errors++;
    if (reported < 40) begin
      $display("BENCH FAIL %s: %s (at %0t ps)", test, message, $time);
      reported++;
    end
  endfunction

  // clocks
  real sample_period;
  real fabric_period;

  initial begin
    if (!$value$plusargs("period_ns=%f", sample_period)) begin
      sample_period = 9.09;
    end
    fabric_period = 20.0;
    clk_sample = 1'b0;
    forever begin
      #(sample_period / 2.0);
      clk_sample = ~clk_sample;
    end
  end

  // The fabric clock starts 7.31 ns late so that its edges drift across the
  // sample clock's instead of repeating at a fixed phase.
  initial begin
    hclk = 1'b0;
    #7.31;
    forever begin
      #(fabric_period / 2.0);
      hclk = ~hclk;
    end
  end

  // cycle counter
  int unsigned sample_cycle;

  always @(posedge clk_sample) begin
    sample_cycle <= sample_cycle + 1;
  end

  // Stream driver
  // Inputs change on the falling edge, so every rising edge sees settled
  // values whatever order the simulator runs the processes in.
  logic        playing;
  int          cursor;
  int          segment_end;

  // The cursor runs on past the end of the stimulus, where the pins are zero.
  always @(negedge clk_sample) begin
    if (playing && cursor < segment_end) begin
      {in_sweep_start, in_delay, in_phase, in_sample_b, in_sample_a} <= stimulus[cursor];
    end else begin
      {in_sweep_start, in_delay, in_phase, in_sample_b, in_sample_a} <= 49'd0;
    end
    if (playing) begin
      cursor <= cursor + 1;
    end
  end

  // A planned event that the bench reaches late fails the run, because the
  // model assumed it at its planned place.
  task automatic wait_cursor(input int position);
    if (cursor > position + 40) begin
      fail($sformatf("the event planned at stimulus cycle %0d is reached at %0d", position, cursor));
    end
    while (cursor < position) begin
      @(negedge clk_sample);
    end
  endtask

  task automatic wait_sample_cycles(input int count);
    repeat (count) @(negedge clk_sample);
  endtask

  // Output side: ready pattern
  int     stall_remaining;
  int     stall_armed [MAX_STALLS];
  int     stall_delay [MAX_STALLS];
  int     stall_length [MAX_STALLS];
  int     stall_low_this_sweep;
  int     random_state;

  function automatic int next_random();
    random_state = random_state * 1103515245 + 12345;
    return (random_state >>> 16) & 32'h7fff;
  endfunction

  function automatic logic ready_pattern();
    for (int i = 0; i < MAX_STALLS; i++) begin
      if (stall_delay[i] > 0) begin
        stall_delay[i]--;
        if (stall_delay[i] == 0) begin
          stall_remaining = stall_length[i];
        end
      end
    end
    if (stall_remaining > 0) begin
      stall_remaining--;
      return 1'b0;
    end
    if (plan[PLAN_RANDOM_PERMILLE] != 0 && stall_low_this_sweep < int'(plan[PLAN_RANDOM_CAP])) begin
      if ((next_random() % 1000) < int'(plan[PLAN_RANDOM_PERMILLE])) begin
        stall_low_this_sweep++;
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Scoreboard
  int          word_index;
  int          sweeps_received;
  int          sweeps_cut;
  int          zero_segments;
  int          mismatches;
  int          sweep_mismatches;
  logic [31:0] segment_words [WORDS_PER_SEGMENT];
  logic        held_valid;
  logic [32:0] held_word;
  int unsigned last_word_cycle [64];
  int unsigned first_word_cycle [64];
  logic        probe_armed [MAX_PROBES];
  int          probe_queue [$];
  int          probes_done;
  int          first_word_cursor [64];
  int          reset_trigger_pending;
  logic        dump_words;
  logic        reset_seen;

  function automatic void check_segment(input int sweep, input int segment, input int first_index);
    logic all_match;
    logic all_zero;
    logic zero_allowed;
    string note;
    all_match = 1'b1;
    all_zero = 1'b1;
    zero_allowed = expected[first_index][33];
    for (int m = 0; m < WORDS_PER_SEGMENT; m++) begin
      if (segment_words[m] != expected[first_index + m][31:0]) begin
        all_match = 1'b0;
      end
      if (segment_words[m] != 32'd0) begin
        all_zero = 1'b0;
      end
    end
    if (all_match) begin
      return;
    end
    if (zero_allowed && all_zero) begin
      zero_segments++;
      return;
    end
    note = "";
    if (zero_allowed) begin
      note = " (the segment may also be all zeros)";
    end
    for (int m = 0; m < WORDS_PER_SEGMENT; m++) begin
      if (segment_words[m] != expected[first_index + m][31:0]) begin
        mismatches++;
        sweep_mismatches++;
        if (mismatches <= 12) begin
          fail($sformatf("sweep %0d word %0d (segment %0d, index %0d): expected %08h, got %08h%s",
                         sweep, segment * WORDS_PER_SEGMENT + m, segment, m,
                         expected[first_index + m][31:0], segment_words[m], note));
        end else begin
          errors++;
        end
      end
    end
  endfunction

  task automatic take_word(input logic [31:0] data, input logic last);
    int sweep;
    int word;
    sweep = word_index / WORDS_PER_SWEEP;
    word = word_index % WORDS_PER_SWEEP;
    if (word_index >= int'(plan[PLAN_WORDS])) begin
      fail($sformatf("word %08h after the %0d expected words", data, plan[PLAN_WORDS]));
      return;
    end
    if (word == 0) begin
      first_word_cycle[sweep % 64] = sample_cycle;
      first_word_cursor[sweep % 64] = cursor;
      sweep_mismatches = 0;
    end
    segment_words[word % WORDS_PER_SEGMENT] = data;
    if (dump_words) begin
      $display("WORD %0d %0d %08h %0d", sweep, word, data, last);
    end
    if (last !== expected[word_index][32]) begin
      fail($sformatf("sweep %0d word %0d: out_last %b, expected %b", sweep, word, last, expected[word_index][32]));
    end
    if (word % WORDS_PER_SEGMENT == WORDS_PER_SEGMENT - 1) begin
      check_segment(sweep, word / WORDS_PER_SEGMENT, word_index - (WORDS_PER_SEGMENT - 1));
    end
    if (word == WORDS_PER_SWEEP - 1 && sweep_mismatches != 0) begin
      $display("sweep %0d: %0d of %0d words differ from the model", sweep, sweep_mismatches, WORDS_PER_SWEEP);
    end
    if (last) begin
      last_word_cycle[sweep % 64] = sample_cycle;
      sweeps_received++;
      stall_low_this_sweep = 0;
    end
    for (int i = 0; i < int'(plan[PLAN_STALLS]); i++) begin
      if (stall_armed[i] != 0 && int'(plan[PLAN_STALL + 4 * i]) == sweep && int'(plan[PLAN_STALL + 4 * i + 1]) == word) begin
        stall_armed[i] = 0;
        stall_delay[i] = int'(plan[PLAN_STALL + 4 * i + 2]) + 1;
        stall_length[i] = int'(plan[PLAN_STALL + 4 * i + 3]);
      end
    end
    if (int'(plan[PLAN_RESET_SWEEP]) == sweep && int'(plan[PLAN_RESET_WORD]) == word) begin
      reset_trigger_pending = 1;
    end
    for (int i = 0; i < int'(plan[PLAN_PROBES]) && i < MAX_PROBES; i++) begin
      if (probe_armed[i] && int'(plan[PLAN_PROBE + 3 * i]) == sweep && int'(plan[PLAN_PROBE + 3 * i + 1]) == word) begin
        probe_armed[i] = 1'b0;
        probe_queue.push_back(i);
      end
    end
    word_index++;
  endtask

  // A sample reset cuts the sweep in flight short, so the scoreboard moves on
  // to the next expected sweep.
  function automatic void cut_sweep();
    if (word_index % WORDS_PER_SWEEP != 0) begin
      $display("sweep %0d cut by the reset after %0d words", word_index / WORDS_PER_SWEEP, word_index % WORDS_PER_SWEEP);
      word_index = (word_index / WORDS_PER_SWEEP + 1) * WORDS_PER_SWEEP;
      sweeps_cut++;
    end
  endfunction

  // No output is judged before the first sample reset has acted.
  always @(negedge clk_sample) begin
    logic ready;
    ready = ready_pattern();
    out_ready <= ready;
    if (!reset_seen) begin
      held_valid = 1'b0;
    end else if (rst_sample_n !== 1'b1) begin
      if (out_valid !== 1'b0) begin
        fail("out_valid is not low during the sample reset");
      end
      held_valid = 1'b0;
    end else if ($isunknown(out_valid)) begin
      fail("out_valid is unknown");
    end else begin
      if (held_valid && (!out_valid || {out_last, out_data} !== held_word)) begin
        fail($sformatf("word %08h (last %b) changed while out_ready was low", held_word[31:0], held_word[32]));
      end
      if (out_valid && ready) begin
        if ($isunknown({out_last, out_data})) begin
          fail($sformatf("unknown bits in word %0d: %08h", word_index, out_data));
        end
        take_word(out_data, out_last);
      end
      held_valid = out_valid && !ready;
      held_word = {out_last, out_data};
    end
  end

  task automatic wait_words(input int count, input real timeout_ns);
    real deadline;
    deadline = $realtime + timeout_ns;
    while (word_index < count && $realtime < deadline) begin
      @(negedge clk_sample);
    end
    if (word_index < count) begin
      fail($sformatf("only %0d of %0d words arrived in time", word_index, count));
    end
  endtask

  // AHB master
  // Address and data phases are driven on the falling edge of hclk, and the
  // slave's outputs are read there, half a cycle after they changed.
  localparam int BATCH_DEPTH = 1024;
  logic [11:0] batch_address [BATCH_DEPTH];
  logic        batch_write [BATCH_DEPTH];
  logic [2:0]  batch_size [BATCH_DEPTH];
  logic [1:0]  batch_trans [BATCH_DEPTH];
  logic [31:0] batch_wdata [BATCH_DEPTH];
  logic [31:0] batch_rdata [BATCH_DEPTH];
  logic        batch_error [BATCH_DEPTH];
  int          batch_waits [BATCH_DEPTH];
  logic        bus_busy;

  task automatic drive_idle();
    hsel <= 1'b0;
    htrans <= IDLE;
    hwrite <= 1'b0;
    haddr <= 12'h000;
    hsize <= SIZE_WORD;
  endtask

  task automatic drive_address(input int index);
    hsel <= 1'b1;
    htrans <= batch_trans[index];
    hwrite <= batch_write[index];
    haddr <= batch_address[index];
    hsize <= batch_size[index];
    hburst <= 3'b000;
    hprot <= 4'b0011;
  endtask

  // Runs batch entries 0 to count-1 back to back, one address phase a
  // cycle when the slave allows it. Returns early, with the open transfers
  // marked as errors, when hresetn falls.
  task automatic ahb_batch(input int count);
    int address_index;
    int data_index;
    logic ready_before;
    logic error_first;
    while (bus_busy) begin
      @(negedge hclk);
    end
    bus_busy = 1'b1;
    for (int i = 0; i < count; i++) begin
      batch_error[i] = 1'b0;
      batch_waits[i] = 0;
      batch_rdata[i] = 32'hxxxx_xxxx;
    end
    address_index = NONE;
    data_index = NONE;
    ready_before = 1'b1;
    error_first = 1'b0;
    for (int next = 0; next < count || address_index != NONE || data_index != NONE; ) begin
      @(negedge hclk);
      if (!hresetn) begin
        drive_idle();
        for (int i = 0; i < count; i++) begin
          if (i >= next || i == address_index || i == data_index) begin
            batch_error[i] = 1'b1;
          end
        end
        break;
      end
      if (ready_before) begin
        data_index = address_index;
        if (next < count) begin
          address_index = next;
          next++;
          drive_address(address_index);
        end else begin
          address_index = NONE;
          drive_idle();
        end
        if (data_index != NONE && batch_write[data_index]) begin
          hwdata <= batch_wdata[data_index];
        end
      end
      ready_before = hready;
      if ($isunknown({hreadyout, hresp})) begin
        fail("hreadyout or hresp is unknown");
      end
      if (data_index != NONE) begin
        if (hreadyout) begin
          batch_rdata[data_index] = hrdata;
          batch_error[data_index] = hresp;
          if (hresp && !error_first) begin
            fail($sformatf("ERROR response at %03h without its first cycle", batch_address[data_index]));
          end
          error_first = 1'b0;
        end else begin
          batch_waits[data_index]++;
          if (hresp) begin
            error_first = 1'b1;
          end else if (error_first) begin
            fail("ERROR response broken off after its first cycle");
          end
        end
        if (hreadyout) begin
          data_index = NONE;
        end
      end else if (hresp || !hreadyout) begin
        fail($sformatf("slave answers (hreadyout %b, hresp %b) with no transfer in its data phase", hreadyout, hresp));
      end
    end
    bus_busy = 1'b0;
  endtask

  function automatic void batch_entry(input int index, input logic write, input logic [11:0] address,
                                      input logic [31:0] data, input logic [2:0] size = SIZE_WORD,
                                      input logic [1:0] trans = NONSEQ);
    batch_address[index] = address;
    batch_write[index] = write;
    batch_wdata[index] = data;
    batch_size[index] = size;
    batch_trans[index] = trans;
  endfunction

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    batch_entry(0, 1'b1, address, data);
    ahb_batch(1);
    if (batch_error[0]) begin
      fail($sformatf("write of %08h to %03h got ERROR", data, address));
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    batch_entry(0, 1'b0, address, 32'd0);
    ahb_batch(1);
    data = batch_rdata[0];
    if (batch_error[0]) begin
      fail($sformatf("read of %03h got ERROR", address));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("read of %03h: expected %08h (mask %08h), got %08h", address, value, mask, data));
    end
  endtask

  task automatic expect_error(input logic write, input logic [11:0] address, input logic [2:0] size, input string what);
    batch_entry(0, write, address, 32'hffff_ffff, size);
    ahb_batch(1);
    if (!batch_error[0]) begin
      fail($sformatf("%s: OKAY where ERROR is due", what));
    end else if (batch_waits[0] != 1) begin
      fail($sformatf("%s: ERROR after %0d wait states, not 1", what, batch_waits[0]));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read(ADDRESS_STATUS, status);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input real timeout_ns, input string what);
    logic [31:0] status;
    real deadline;
    deadline = $realtime + timeout_ns;
    read_status(status);
    while ((status & mask) != value && $realtime < deadline) begin
      read_status(status);
    end
    if ((status & mask) != value) begin
      fail($sformatf("%s: STATUS %08h after %0.0f ns", what, status, timeout_ns));
    end
  endtask

  task automatic write_control(input logic enable, input int avg_shift);
    ahb_write(ADDRESS_CONTROL, {24'd0, 4'(avg_shift), 3'd0, enable});
  endtask

  task automatic load_table(input logic reload);
    for (int i = 0; i < 512; i++) begin
      batch_entry(i, 1'b1, ADDRESS_TWIDDLE + 12'(4 * i), reload ? twiddle_reload[i] : twiddle[i]);
    end
    ahb_batch(512);
    for (int i = 0; i < 512; i++) begin
      if (batch_error[i]) begin
        fail($sformatf("table write %0d got ERROR", i));
      end
    end
  endtask

  task automatic check_table(input logic reload, input int step);
    int count;
    count = 0;
    for (int i = 0; i < 512; i += step) begin
      batch_entry(count, 1'b0, ADDRESS_TWIDDLE + 12'(4 * i), 32'd0);
      count++;
    end
    ahb_batch(count);
    for (int k = 0; k < count; k++) begin
      logic [31:0] value;
      value = reload ? twiddle_reload[k * step] : twiddle[k * step];
      if (batch_error[k] || batch_rdata[k] !== value) begin
        fail($sformatf("table word %0d reads %08h (error %b), expected %08h", k * step, batch_rdata[k], batch_error[k], value));
      end
      if (!batch_error[k] && batch_waits[k] != 4) begin
        fail($sformatf("table read took %0d wait states, not 4", batch_waits[k]));
      end
    end
  endtask

  task automatic check_counters(input int delivered, input int dropped);
    expect_read(ADDRESS_DELIVERED, delivered);
    expect_read(ADDRESS_DROPPED, dropped);
  endtask

  // FADE_HOLD probes
  // A STATUS read whose address phase comes at least three hclk cycles after
  // the planned word was taken. It drives the bus itself, without the batch
  // arrays, because the run's own transfers may be waiting for the bus.
  task automatic probe_status(input int index);
    logic [31:0] expected;
    logic [31:0] status;
    logic error;
    int waits;
    expected = plan[PLAN_PROBE + 3 * index + 2] != 0 ? FADE_HOLD : 32'd0;
    repeat (3) @(posedge hclk);
    while (bus_busy) begin
      @(negedge hclk);
    end
    bus_busy = 1'b1;
    @(negedge hclk);
    if (!hresetn) begin
      bus_busy = 1'b0;
      fail($sformatf("probe %0d met the fabric reset", index));
      return;
    end
    hsel <= 1'b1;
    htrans <= NONSEQ;
    hwrite <= 1'b0;
    haddr <= ADDRESS_STATUS;
    hsize <= SIZE_WORD;
    @(negedge hclk);
    drive_idle();
    waits = 0;
    while (hreadyout !== 1'b1 && waits < 20) begin
      waits++;
      @(negedge hclk);
    end
    status = hrdata;
    error = hresp;
    bus_busy = 1'b0;
    if (hreadyout !== 1'b1 || error) begin
      fail($sformatf("probe %0d: STATUS read ended with hreadyout %b, hresp %b", index, hreadyout, error));
    end else if ((status & FADE_HOLD) !== expected) begin
      fail($sformatf("sweep %0d word %0d: FADE_HOLD reads %b, expected %b (STATUS %08h)", plan[PLAN_PROBE + 3 * index],
                     plan[PLAN_PROBE + 3 * index + 1], (status & FADE_HOLD) != 0, expected != 0, status));
    end
    $display("sweep %0d word %0d: STATUS %08h", plan[PLAN_PROBE + 3 * index], plan[PLAN_PROBE + 3 * index + 1], status);
    probes_done++;
  endtask

  initial begin
    forever begin
      @(negedge hclk);
      if (probe_queue.size() > 0) begin
        probe_status(probe_queue.pop_front());
      end
    end
  end

  function automatic logic [31:0] planned_fade(input int entry);
    return plan[entry] != 0 ? FADE_HOLD : 32'd0;
  endfunction

  // Resets
  task automatic sample_reset_assert();
    rst_sample_n = 1'b0;
  endtask

  task automatic fabric_reset_assert();
    @(negedge hclk);
    #3.1;
    hresetn = 1'b0;
  endtask

  // The fabric reset is released just after a rising edge of hclk, as the
  // system does, so the first transfer can start in the same cycle.
  task automatic fabric_reset_release();
    @(posedge hclk);
    #1.3;
    hresetn = 1'b1;
  endtask

  // Bring-up: both resets, status in reset, table load, enable
  // The sample reset is released for three cycles and asserted again. A
  // flop behind a closed clock gate resets only on a falling edge of its
  // reset in simulation, and the reset synchronizer's output falls only
  // once it has risen.
  task automatic bring_up();
    repeat (4) @(posedge hclk);
    #2.3;
    rst_sample_n = 1'b1;
    wait_sample_cycles(3);
    #1.9;
    rst_sample_n = 1'b0;
    reset_seen = 1'b1;
    repeat (4) @(posedge hclk);
    fabric_reset_release();
    wait_sample_cycles(3);
    expect_read(ADDRESS_STATUS, STOPPED | PENDING | SAMPLE_RESET);
    expect_read(ADDRESS_ID, ID_VALUE);
    #2.7;
    rst_sample_n = 1'b1;
    wait_status(32'hffff_ffff, STOPPED, 2000.0, "sample domain out of reset");
    expect_read(ADDRESS_CONTROL, CONTROL_RESET);
    load_table(1'b0);
    check_table(1'b0, 73);
  endtask

  task automatic enable_datapath(input int avg_shift);
    write_control(1'b1, avg_shift);
    wait_status(STOPPED | PENDING, 32'd0, 2000.0, "enable taken");
  endtask

  task automatic start_playback(input int first, input int limit);
    @(negedge clk_sample);
    cursor = first;
    segment_end = limit;
    playing = 1'b1;
  endtask

  task automatic disable_and_stop(input real timeout_ns);
    logic [31:0] control;
    ahb_read(ADDRESS_CONTROL, control);
    ahb_write(ADDRESS_CONTROL, control & ~32'd1);
    wait_status(STOPPED, STOPPED, timeout_ns, "STOPPED after the disable");
  endtask

  // End of run: every word in, stopped, counters and sticky bits as planned
  task automatic finish_run();
    wait_words(int'(plan[PLAN_WORDS]), 6.0 * 2048.0 * sample_period);
    wait_status(STOPPED, STOPPED, 4.0 * 2048.0 * sample_period, "STOPPED at the end of the run");
    wait_sample_cycles(100);
    if (int'(plan[PLAN_ZERO_SEGMENTS]) >= 0 && zero_segments != int'(plan[PLAN_ZERO_SEGMENTS])) begin
      fail($sformatf("%0d segments came as zeros, %0d planned", zero_segments, plan[PLAN_ZERO_SEGMENTS]));
    end
    if (int'(plan[PLAN_ZERO_SEGMENTS]) < 0 && zero_segments == 0) begin
      fail("no segment came as zeros");
    end
    if (probes_done != int'(plan[PLAN_PROBES])) begin
      fail($sformatf("%0d of %0d FADE_HOLD probes ran", probes_done, plan[PLAN_PROBES]));
    end
    check_counters(int'(plan[PLAN_DELIVERED]), int'(plan[PLAN_DROPPED]));
    expect_read(ADDRESS_STATUS, plan[PLAN_FINAL_STATUS]);
    clear_sticky_bits();
  endtask

  // Clears of the sticky bits left at the end, one bit a write and back to
  // back, so that a second clear is written while the first one crosses.
  // Both must take effect, and no event can set a bit again once stopped.
  task automatic clear_sticky_bits();
    logic [31:0] sticky;
    int count;
    sticky = plan[PLAN_FINAL_STATUS] & STICKY;
    if (sticky == 0) begin
      return;
    end
    count = 0;
    if ((sticky & OVERFLOW) != 0) begin
      batch_entry(count, 1'b1, ADDRESS_STATUS, OVERFLOW);
      count++;
    end
    if ((sticky & EARLY_START) != 0) begin
      batch_entry(count, 1'b1, ADDRESS_STATUS, EARLY_START);
      count++;
    end
    if ((sticky & FADE_HOLD) != 0) begin
      batch_entry(count, 1'b1, ADDRESS_STATUS, FADE_HOLD);
      count++;
    end
    batch_entry(count, 1'b0, ADDRESS_STATUS, 32'd0);
    ahb_batch(count + 1);
    for (int i = 0; i <= count; i++) begin
      if (batch_error[i]) begin
        fail($sformatf("transfer %0d of the closing clears got ERROR", i));
      end
    end
    if ((batch_rdata[count] & sticky) != 0) begin
      fail($sformatf("STATUS right after the closing clears: %08h", batch_rdata[count]));
    end
    repeat (30) @(negedge hclk);
    expect_read(ADDRESS_STATUS, plan[PLAN_FINAL_STATUS] & ~sticky);
  endtask

  task automatic report();
    for (int s = 0; s < sweeps_received + sweeps_cut && s < 64; s++) begin
      $display("sweep %0d: first word at stimulus cycle %0d", s, first_word_cursor[s]);
    end
    $display("sweeps %0d words %0d zero_segments %0d cut %0d", sweeps_received, word_index, zero_segments, sweeps_cut);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failures", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Runs
  // CONTROL writes at planned stimulus positions
  task automatic timed_writes();
    for (int i = 0; i < int'(plan[PLAN_WRITES]); i++) begin
      wait_cursor(int'(plan[PLAN_WRITE + 2 * i]));
      ahb_write(ADDRESS_CONTROL, plan[PLAN_WRITE + 2 * i + 1]);
    end
  endtask

  task automatic print_throughput();
    real mean;
    int unsigned shortest;
    int unsigned longest;
    if (sweeps_received < 2) begin
      fail("fewer than two sweeps for the throughput figure");
      return;
    end
    shortest = 32'hffff_ffff;
    longest = 0;
    for (int s = 1; s < sweeps_received; s++) begin
      int unsigned interval;
      interval = last_word_cycle[s % 64] - last_word_cycle[(s - 1) % 64];
      shortest = interval < shortest ? interval : shortest;
      longest = interval > longest ? interval : longest;
    end
    mean = real'(last_word_cycle[(sweeps_received - 1) % 64] - last_word_cycle[0]) / real'(sweeps_received - 1);
    $display("sweep intervals: shortest %0d, longest %0d cycles", shortest, longest);
    $display("first word of sweep 0 at stimulus cycle %0d, last word at cycle %0d", first_word_cursor[0],
             first_word_cursor[0] + int'(last_word_cycle[0] - first_word_cycle[0]));
    if (mean == real'(int'(mean))) begin
      $display("FIGURE cycles_per_sweep %0d", int'(mean));
    end else begin
      $display("FIGURE cycles_per_sweep %0.2f", mean);
    end
  endtask

  // Back-to-back or irregular sweeps, with the output stalls and CONTROL
  // writes that the plan gives
  task automatic run_stream();
    enable_datapath(int'(plan[PLAN_AVG_SHIFT]));
    start_playback(0, int'(plan[PLAN_CYCLES]));
    timed_writes();
    finish_run();
  endtask

  // Sample reset in mid-burst, with a counter read waiting and a sweep
  // start in the first cycle after the release
  task automatic run_sample_reset();
    int segment;
    int reset_start;
    segment = int'(plan[PLAN_SEGMENT]);
    enable_datapath(int'(plan[PLAN_AVG_SHIFT]));
    start_playback(0, segment);
    while (reset_trigger_pending == 0 && cursor < segment) begin
      @(negedge clk_sample);
    end
    if (reset_trigger_pending == 0) begin
      fail($sformatf("sweep %0d word %0d never arrived before the reset point", plan[PLAN_RESET_SWEEP], plan[PLAN_RESET_WORD]));
      return;
    end
    expect_read(ADDRESS_STATUS, planned_fade(PLAN_FADE_BEFORE_RESET), SAMPLE_RESET | STOPPED | FADE_HOLD);

    // The reset asserts 5 ns after the counter read's address phase, before
    // its request can reach the sample domain.
    batch_entry(0, 1'b0, ADDRESS_DELIVERED, 32'd0);
    fork
      ahb_batch(1);
      begin
        @(negedge hclk);
        @(posedge hclk);
        #5.0;
        rst_sample_n = 1'b0;
        reset_start = sample_cycle;
        cut_sweep();
      end
    join
    if (!batch_error[0]) begin
      fail($sformatf("counter read pending at the sample reset returned %08h with OKAY", batch_rdata[0]));
    end else if (batch_waits[0] > 5) begin
      fail($sformatf("counter read pending at the sample reset: ERROR after %0d wait states", batch_waits[0]));
    end
    $display("counter read at the sample reset: ERROR after %0d wait states", batch_waits[0]);
    if (sweeps_cut != 1) begin
      fail("the reset did not cut a sweep in mid-burst");
    end

    expect_read(ADDRESS_STATUS, STOPPED | PENDING | SAMPLE_RESET);
    expect_error(1'b0, ADDRESS_DROPPED, SIZE_WORD, "counter read in the sample reset");
    expect_error(1'b0, ADDRESS_DELIVERED, SIZE_WORD, "counter read in the sample reset");
    expect_read(ADDRESS_TWIDDLE + 12'd20, twiddle[5]);
    while (sample_cycle < reset_start + plan[PLAN_RESET_CYCLES]) begin
      @(negedge clk_sample);
    end

    @(negedge clk_sample);
    #0.5;
    cursor = segment;
    segment_end = int'(plan[PLAN_CYCLES]);
    @(negedge clk_sample);
    #0.5;
    rst_sample_n = 1'b1;

    wait_status(32'hffff_ffff, 32'd0, 2000.0, "enable taken again after the sample reset");
    check_counters(0, 0);
    timed_writes();
    finish_run();
  endtask

  // Fabric reset in mid-traffic with both sticky bits set and a clear
  // crossing, and a transfer in the first cycle after the release
  task automatic run_fabric_reset();
    logic [31:0] status;
    enable_datapath(int'(plan[PLAN_AVG_SHIFT]));
    start_playback(0, int'(plan[PLAN_CYCLES]));
    wait_cursor(int'(plan[PLAN_EVENT]));
    expect_read(ADDRESS_STATUS, OVERFLOW | EARLY_START | planned_fade(PLAN_FADE_BEFORE_RESET), STICKY | STOPPED);

    ahb_write(ADDRESS_STATUS, OVERFLOW);
    fabric_reset_assert();
    repeat (4) @(posedge hclk);
    fabric_reset_release();
    batch_entry(0, 1'b0, ADDRESS_STATUS, 32'd0);
    ahb_batch(1);
    status = batch_rdata[0];
    if (batch_error[0] || (status & (EARLY_START | PENDING | STOPPED | SAMPLE_RESET | FADE_HOLD))
        != (EARLY_START | PENDING | planned_fade(PLAN_FADE_BEFORE_RESET))) begin
      fail($sformatf("STATUS in the first cycle after the fabric reset: %08h (error %b)", status, batch_error[0]));
    end
    $display("STATUS in the first cycle after the fabric reset: %08h", status);
    expect_read(ADDRESS_CONTROL, CONTROL_RESET);

    wait_status(STOPPED, STOPPED, 4.0 * 2048.0 * sample_period, "STOPPED after the fabric reset");
    expect_read(ADDRESS_STATUS, EARLY_START | planned_fade(PLAN_FADE_AT_STOP), EARLY_START | FADE_HOLD);
    ahb_write(ADDRESS_STATUS, OVERFLOW);
    expect_read(ADDRESS_STATUS, STOPPED | EARLY_START | planned_fade(PLAN_FADE_AT_STOP), 32'hffff_ffff);
    check_counters(int'(plan[PLAN_EVENT + 1]), int'(plan[PLAN_EVENT + 2]));

    wait_cursor(int'(plan[PLAN_EVENT + 3]));
    enable_datapath(int'(plan[PLAN_EVENT + 4]));
    timed_writes();
    finish_run();
  endtask

  // Disable in mid-sweep, table reload, enable again, disable with no
  // sweeps arriving, enable with no sweeps arriving
  task automatic run_disable_reload();
    int avg_shift;
    avg_shift = int'(plan[PLAN_AVG_SHIFT]);
    enable_datapath(avg_shift);
    start_playback(0, int'(plan[PLAN_CYCLES]));

    wait_cursor(int'(plan[PLAN_EVENT]));
    expect_error(1'b0, ADDRESS_TWIDDLE + 12'd148, SIZE_WORD, "table read while running");
    expect_error(1'b1, ADDRESS_TWIDDLE + 12'd152, SIZE_WORD, "table write while running");

    wait_cursor(int'(plan[PLAN_EVENT + 1]));
    write_control(1'b0, avg_shift);
    expect_read(ADDRESS_STATUS, 32'd0, STOPPED);
    expect_error(1'b0, ADDRESS_TWIDDLE, SIZE_WORD, "table read between the disable and STOPPED");
    wait_status(STOPPED, STOPPED, 4.0 * 2048.0 * sample_period, "STOPPED after a disable in mid-sweep");
    expect_read(ADDRESS_TWIDDLE + 12'd152, twiddle[38]);
    check_counters(int'(plan[PLAN_EVENT + 2]), 0);
    if (word_index != int'(plan[PLAN_EVENT + 2]) * WORDS_PER_SWEEP) begin
      fail($sformatf("%0d words by STOPPED, %0d planned", word_index, plan[PLAN_EVENT + 2] * WORDS_PER_SWEEP));
    end
    load_table(1'b1);
    check_table(1'b1, 37);

    wait_cursor(int'(plan[PLAN_EVENT + 3]));
    enable_datapath(avg_shift);

    wait_cursor(int'(plan[PLAN_EVENT + 4]));
    write_control(1'b0, avg_shift);
    wait_status(STOPPED, STOPPED, 4.0 * 2048.0 * sample_period, "STOPPED after a disable with no sweeps arriving");
    wait_words(int'(plan[PLAN_WORDS]), 1000.0);

    write_control(1'b1, avg_shift);
    wait_status(STOPPED | PENDING, 32'd0, 2000.0, "enable with no sweeps arriving");
    wait_sample_cycles(300);
    expect_read(ADDRESS_STATUS, 32'd0, STOPPED | PENDING);
    write_control(1'b0, avg_shift);
    wait_status(STOPPED, STOPPED, 2000.0, "STOPPED after an enable with no sweeps");
    finish_run();
  endtask

  // Register access, error responses and status clears
  task automatic run_registers();
    // reset values
    expect_read(ADDRESS_STATUS, STOPPED);
    check_counters(0, 0);
    check_table(1'b0, 1);

    // CONTROL fields
    ahb_write(ADDRESS_CONTROL, 32'hffff_fff0);
    expect_read(ADDRESS_CONTROL, 32'h0000_0080);
    ahb_write(ADDRESS_CONTROL, 32'h0000_0090);
    expect_read(ADDRESS_CONTROL, 32'h0000_0080);
    ahb_write(ADDRESS_CONTROL, 32'h0000_0070);
    expect_read(ADDRESS_CONTROL, 32'h0000_0070);
    wait_status(PENDING, 32'd0, 2000.0, "PENDING while stopped");
    ahb_write(ADDRESS_STATUS, 32'hffff_f8ff);
    expect_read(ADDRESS_STATUS, STOPPED);

    // reads right behind writes to the same address
    batch_entry(0, 1'b1, ADDRESS_CONTROL, 32'h0000_0030);
    batch_entry(1, 1'b0, ADDRESS_CONTROL, 32'd0);
    batch_entry(2, 1'b1, ADDRESS_TWIDDLE + 12'd20, 32'h1234_5678);
    batch_entry(3, 1'b0, ADDRESS_TWIDDLE + 12'd20, 32'd0);
    batch_entry(4, 1'b1, ADDRESS_TWIDDLE + 12'd20, twiddle[5]);
    batch_entry(5, 1'b0, ADDRESS_TWIDDLE + 12'd20, 32'd0);
    ahb_batch(6);
    if (batch_rdata[1] !== 32'h0000_0030 || batch_rdata[3] !== 32'h1234_5678 || batch_rdata[5] !== twiddle[5]) begin
      fail($sformatf("read behind write: CONTROL %08h, table %08h then %08h", batch_rdata[1], batch_rdata[3], batch_rdata[5]));
    end
    for (int i = 0; i < 6; i++) begin
      if (batch_error[i]) begin
        fail($sformatf("transfer %0d of the write-read run got ERROR", i));
      end
    end

    // error responses
    expect_error(1'b0, 12'h014, SIZE_WORD, "read of 0x014");
    expect_error(1'b1, 12'h014, SIZE_WORD, "write of 0x014");
    expect_error(1'b0, 12'h400, SIZE_WORD, "read of 0x400");
    expect_error(1'b1, 12'h7fc, SIZE_WORD, "write of 0x7fc");
    expect_error(1'b0, 12'h7fc, SIZE_WORD, "read of 0x7fc");
    expect_error(1'b0, 12'h005, SIZE_WORD, "misaligned read of CONTROL");
    expect_error(1'b1, 12'h006, SIZE_WORD, "misaligned write of CONTROL");
    expect_error(1'b1, 12'h803, SIZE_WORD, "misaligned table write");
    expect_error(1'b0, 12'h801, SIZE_WORD, "misaligned table read");
    expect_error(1'b1, ADDRESS_CONTROL, SIZE_BYTE, "byte write of CONTROL");
    expect_error(1'b1, ADDRESS_CONTROL, SIZE_HALF, "halfword write of CONTROL");
    expect_error(1'b0, ADDRESS_STATUS, SIZE_HALF, "halfword read of STATUS");
    expect_error(1'b1, ADDRESS_TWIDDLE + 12'd24, 3'b011, "doubleword table write");
    expect_error(1'b0, ADDRESS_ID, 3'b011, "doubleword read of ID");
    expect_error(1'b1, ADDRESS_ID, SIZE_WORD, "write of ID");
    expect_error(1'b1, ADDRESS_DELIVERED, SIZE_WORD, "write of SWEEPS_DELIVERED");
    expect_error(1'b1, ADDRESS_DROPPED, SIZE_WORD, "write of SWEEPS_DROPPED");
    expect_read(ADDRESS_CONTROL, 32'h0000_0030);
    expect_read(ADDRESS_ID, ID_VALUE);
    expect_read(ADDRESS_TWIDDLE + 12'd24, twiddle[6]);
    check_counters(0, 0);

    // the transfer behind an ERROR is taken in the error's second cycle
    batch_entry(0, 1'b0, 12'h100, 32'd0);
    batch_entry(1, 1'b0, ADDRESS_ID, 32'd0);
    batch_entry(2, 1'b1, 12'h01c, 32'h0000_00f1);
    batch_entry(3, 1'b1, ADDRESS_CONTROL, 32'h0000_0050);
    batch_entry(4, 1'b0, ADDRESS_CONTROL, 32'd0);
    ahb_batch(5);
    if (!batch_error[0] || batch_error[1] || !batch_error[2] || batch_error[3] || batch_error[4]) begin
      fail($sformatf("responses of the run behind an ERROR: %b%b%b%b%b", batch_error[0], batch_error[1], batch_error[2], batch_error[3], batch_error[4]));
    end
    if (batch_rdata[1] !== ID_VALUE || batch_rdata[4] !== 32'h0000_0050) begin
      fail($sformatf("run behind an ERROR read ID %08h and CONTROL %08h", batch_rdata[1], batch_rdata[4]));
    end

    // IDLE and BUSY transfers change nothing
    batch_entry(0, 1'b1, ADDRESS_CONTROL, 32'h0000_00f1, SIZE_WORD, IDLE);
    batch_entry(1, 1'b1, ADDRESS_CONTROL, 32'h0000_00f1, SIZE_WORD, BUSY);
    batch_entry(2, 1'b1, ADDRESS_TWIDDLE, 32'hdead_beef, SIZE_WORD, IDLE);
    ahb_batch(3);
    for (int i = 0; i < 3; i++) begin
      if (batch_error[i] || batch_waits[i] != 0) begin
        fail($sformatf("IDLE or BUSY transfer %0d: error %b after %0d wait states", i, batch_error[i], batch_waits[i]));
      end
    end
    expect_read(ADDRESS_CONTROL, 32'h0000_0050);
    expect_read(ADDRESS_TWIDDLE, twiddle[0]);

    // counter reads back to back
    batch_entry(0, 1'b0, ADDRESS_DELIVERED, 32'd0);
    batch_entry(1, 1'b0, ADDRESS_DROPPED, 32'd0);
    batch_entry(2, 1'b0, ADDRESS_DELIVERED, 32'd0);
    ahb_batch(3);
    for (int i = 0; i < 3; i++) begin
      if (batch_error[i] || batch_rdata[i] !== 32'd0 || batch_waits[i] < 4 || batch_waits[i] > 9) begin
        fail($sformatf("counter read %0d: %08h, error %b, %0d wait states", i, batch_rdata[i], batch_error[i], batch_waits[i]));
      end
    end
    $display("counter reads back to back: %0d, %0d and %0d wait states", batch_waits[0], batch_waits[1], batch_waits[2]);

    // running
    enable_datapath(int'(plan[PLAN_AVG_SHIFT]));
    start_playback(0, int'(plan[PLAN_CYCLES]));

    // table access while running, then two CONTROL writes in consecutive cycles
    wait_cursor(int'(plan[PLAN_EVENT]));
    expect_error(1'b0, ADDRESS_TWIDDLE + 12'd400, SIZE_WORD, "table read while running");
    expect_error(1'b1, ADDRESS_TWIDDLE + 12'd404, SIZE_WORD, "table write while running");
    batch_entry(0, 1'b1, ADDRESS_CONTROL, plan[PLAN_EVENT + 1]);
    batch_entry(1, 1'b1, ADDRESS_CONTROL, plan[PLAN_EVENT + 2]);
    batch_entry(2, 1'b0, ADDRESS_CONTROL, 32'd0);
    batch_entry(3, 1'b0, ADDRESS_STATUS, 32'd0);
    ahb_batch(4);
    if (batch_rdata[2] !== plan[PLAN_EVENT + 2] || (batch_rdata[3] & PENDING) == 0) begin
      fail($sformatf("after two CONTROL writes: CONTROL %08h, STATUS %08h", batch_rdata[2], batch_rdata[3]));
    end
    wait_status(PENDING, 32'd0, 2.5 * 2048.0 * sample_period, "PENDING after two CONTROL writes");

    // clear of EARLY_START while early starts keep arriving
    wait_cursor(int'(plan[PLAN_EVENT + 3]));
    wait_status(EARLY_START, EARLY_START, 1000.0, "EARLY_START from the early starts");
    batch_entry(0, 1'b1, ADDRESS_STATUS, EARLY_START);
    batch_entry(1, 1'b0, ADDRESS_STATUS, 32'd0);
    ahb_batch(2);
    if ((batch_rdata[1] & EARLY_START) != 0) begin
      fail($sformatf("STATUS right after clearing EARLY_START: %08h", batch_rdata[1]));
    end
    #600;
    expect_read(ADDRESS_STATUS, EARLY_START, EARLY_START);

    // clear with no event
    wait_cursor(int'(plan[PLAN_EVENT + 4]));
    ahb_write(ADDRESS_STATUS, EARLY_START);
    #600;
    expect_read(ADDRESS_STATUS, 32'd0, EARLY_START);

    // clear of OVERFLOW while EARLY_START events arrive
    wait_cursor(int'(plan[PLAN_EVENT + 5]));
    expect_read(ADDRESS_STATUS, OVERFLOW, OVERFLOW | EARLY_START);
    wait_cursor(int'(plan[PLAN_EVENT + 6]));
    // Fade holds may arrive while the clear of bit 10 crosses, so bit 10 is
    // judged only in the read right behind the write.
    batch_entry(0, 1'b1, ADDRESS_STATUS, OVERFLOW | FADE_HOLD);
    batch_entry(1, 1'b0, ADDRESS_STATUS, 32'd0);
    ahb_batch(2);
    if (batch_error[0] || batch_error[1] || (batch_rdata[1] & (OVERFLOW | FADE_HOLD)) != 0) begin
      fail($sformatf("STATUS right after clearing OVERFLOW and FADE_HOLD: %08h", batch_rdata[1]));
    end
    #600;
    expect_read(ADDRESS_STATUS, EARLY_START, OVERFLOW | EARLY_START);

    // counter reads while sweeps leave
    batch_entry(0, 1'b0, ADDRESS_DELIVERED, 32'd0);
    batch_entry(1, 1'b0, ADDRESS_DELIVERED, 32'd0);
    ahb_batch(2);
    if (batch_error[0] || batch_error[1] || batch_rdata[1] < batch_rdata[0]
        || batch_rdata[0] < plan[PLAN_EVENT + 7] || batch_rdata[1] > plan[PLAN_EVENT + 7] + 1) begin
      fail($sformatf("counter reads while running: %0d then %0d", batch_rdata[0], batch_rdata[1]));
    end

    timed_writes();
    finish_run();
  endtask

  // A disable of one fabric cycle in mid-frame, then an enable inside the
  // flush frame that follows a disable
  task automatic run_enable_in_flush();
    int avg_shift;
    logic [31:0] status;
    logic enabled_again;
    avg_shift = int'(plan[PLAN_AVG_SHIFT]);
    enable_datapath(avg_shift);
    start_playback(0, int'(plan[PLAN_CYCLES]));

    wait_cursor(int'(plan[PLAN_EVENT]));
    batch_entry(0, 1'b1, ADDRESS_CONTROL, {24'd0, 4'(avg_shift), 4'd0});
    batch_entry(1, 1'b1, ADDRESS_CONTROL, {24'd0, 4'(avg_shift), 4'd1});
    ahb_batch(2);

    // STOPPED must stay clear from the disable to the next sweep
    wait_cursor(int'(plan[PLAN_EVENT + 1]));
    write_control(1'b0, avg_shift);
    enabled_again = 1'b0;
    while (cursor < int'(plan[PLAN_EVENT + 3])) begin
      if (!enabled_again && cursor >= int'(plan[PLAN_EVENT + 2])) begin
        write_control(1'b1, avg_shift);
        enabled_again = 1'b1;
      end
      read_status(status);
      if ((status & STOPPED) != 0) begin
        fail($sformatf("STOPPED rose at stimulus cycle %0d, with an enable inside the flush", cursor));
        break;
      end
      wait_sample_cycles(40);
    end
    timed_writes();
    finish_run();
  endtask

  // Clears of FADE_HOLD at every phase of the fade holds of dark sweeps, then
  // a fabric reset with the bit set and no fade hold near it
  task automatic run_fade_status();
    logic [31:0] status;
    int kept;
    enable_datapath(int'(plan[PLAN_AVG_SHIFT]));
    start_playback(0, int'(plan[PLAN_CYCLES]));

    kept = 0;
    for (int g = 0; g < int'(plan[PLAN_CLEAR_GROUPS]); g++) begin
      for (int k = 0; k < int'(plan[PLAN_CLEARS]); k++) begin
        wait_cursor(int'(plan[PLAN_CLEAR_FIRST]) + g * int'(plan[PLAN_CLEAR_PERIOD]) + k * int'(plan[PLAN_CLEAR_STEP]));
        batch_entry(0, 1'b1, ADDRESS_STATUS, FADE_HOLD);
        batch_entry(1, 1'b0, ADDRESS_STATUS, 32'd0);
        ahb_batch(2);
        if (batch_error[0] || batch_error[1] || (batch_rdata[1] & FADE_HOLD) != 0) begin
          fail($sformatf("clear %0d.%0d: STATUS right after it %08h (errors %b%b)", g, k, batch_rdata[1],
                         batch_error[0], batch_error[1]));
        end
        #(CLEAR_READ_NS);
        read_status(status);
        if ((status & FADE_HOLD) != planned_fade(PLAN_CLEAR_SETS)) begin
          fail($sformatf("clear %0d.%0d: STATUS %08h %0.0f ns after it", g, k, status, CLEAR_READ_NS));
        end
        if ((status & FADE_HOLD) != 0) begin
          kept++;
        end
      end
    end
    $display("%0d clears of FADE_HOLD, set again after %0d of them", plan[PLAN_CLEARS] * plan[PLAN_CLEAR_GROUPS], kept);

    wait_cursor(int'(plan[PLAN_EVENT]));
    expect_read(ADDRESS_STATUS, planned_fade(PLAN_FADE_BEFORE_RESET), STICKY | STOPPED);
    fabric_reset_assert();
    repeat (4) @(posedge hclk);
    fabric_reset_release();
    batch_entry(0, 1'b0, ADDRESS_STATUS, 32'd0);
    ahb_batch(1);
    status = batch_rdata[0];
    if (batch_error[0] || status != (PENDING | planned_fade(PLAN_FADE_BEFORE_RESET))) begin
      fail($sformatf("STATUS in the first cycle after the fabric reset: %08h (error %b)", status, batch_error[0]));
    end
    $display("STATUS in the first cycle after the fabric reset: %08h", status);
    expect_read(ADDRESS_CONTROL, CONTROL_RESET);
    wait_status(STOPPED, STOPPED, 4.0 * 2048.0 * sample_period, "STOPPED after the fabric reset");
    expect_read(ADDRESS_STATUS, STOPPED | planned_fade(PLAN_FADE_AT_STOP));
    finish_run();
  endtask

  task automatic run_test();
    bring_up();
    case (test)
      "workload": begin
        run_stream();
        print_throughput();
      end
      "stall_budget", "stall_overflow", "irregular", "faint_reflectors": run_stream();
      "sample_reset": run_sample_reset();
      "fabric_reset": run_fabric_reset();
      "disable_reload": run_disable_reload();
      "registers": run_registers();
      "enable_in_flush": run_enable_in_flush();
      "fade_hold": run_sample_reset();
      "fade_status": run_fade_status();
      default: fail($sformatf("no run named %s", test));
    endcase
  endtask

  // Watchdog
  real watchdog_ns;

  initial begin
    #1;
    watchdog_ns = (real'(plan[PLAN_CYCLES]) + 16.0 * 2048.0) * sample_period + 400000.0;
    #(watchdog_ns);
    $display("watchdog: %0.0f ns, %0d of %0d words", watchdog_ns, word_index, plan[PLAN_WORDS]);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    errors = 0;
    reported = 0;
    playing = 1'b0;
    cursor = 0;
    segment_end = 0;
    out_ready = 1'b1;
    bus_busy = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 16'd0;
    stall_remaining = 0;
    stall_low_this_sweep = 0;
    word_index = 0;
    sweeps_received = 0;
    sweeps_cut = 0;
    zero_segments = 0;
    mismatches = 0;
    sweep_mismatches = 0;
    held_valid = 1'b0;
    reset_trigger_pending = 0;
    reset_seen = 1'b0;
    rst_sample_n = 1'b0;
    hresetn = 1'b0;
    {in_sweep_start, in_delay, in_phase, in_sample_b, in_sample_a} = 49'd0;
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    haddr = 12'h000;
    hsize = SIZE_WORD;
    hburst = 3'b000;
    hprot = 4'b0011;
    hwdata = 32'd0;

    dump_words = $test$plusargs("dump_words");
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("revision=%s", revision)) begin
      revision = "respin";
    end
    if (revision == "respin") begin
      case_folder = {"tests/cases/respin/", test};
    end else if (revision == "base") begin
      case_folder = {"tests/cases/", test};
    end else begin
      $display("no revision named %s", revision);
      $display("BENCH FAIL");
      $finish;
    end
    $display("run %s, revision %s", test, revision);
    for (int i = 0; i < PLAN_DEPTH; i++) begin
      plan[i] = 32'd0;
    end
    plan[PLAN_WORDS] = 32'hffff_ffff;
    $readmemh({case_folder, "/plan.hex"}, plan);
    $readmemh({"tests/cases/", test, "/stimulus.hex"}, stimulus);
    $readmemh({case_folder, "/expected.hex"}, expected);
    $readmemh("tests/cases/twiddle.hex", twiddle);
    $readmemh("tests/cases/twiddle_scaled.hex", twiddle_reload);
    if (plan[PLAN_WORDS] == 32'hffff_ffff || $isunknown(plan[PLAN_CYCLES])) begin
      $display("no plan for test %s in %s", test, case_folder);
      $display("BENCH FAIL");
      $finish;
    end
    random_state = int'(plan[PLAN_SEED]);
    for (int i = 0; i < MAX_STALLS; i++) begin
      stall_armed[i] = (i < int'(plan[PLAN_STALLS])) ? 1 : 0;
      stall_delay[i] = 0;
      stall_length[i] = 0;
    end
    for (int i = 0; i < MAX_PROBES; i++) begin
      probe_armed[i] = 1'b1;
    end
    probes_done = 0;

    run_test();
    report();
  end

endmodule
