`timescale 1ps/1ps
// Unit bench of the register block with the twiddle table and a datapath stand-in.
module registers_tb;

  localparam int SAMPLE_HALF = 4545;
  localparam int FABRIC_HALF = 10000;
  localparam int FLUSH_CYCLES = 40;
  localparam int FRAME_CYCLES = 2048;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] DELIVERED = 12'h00c;
  localparam logic [11:0] DROPPED = 12'h010;
  localparam logic [11:0] TABLE = 12'h800;

  localparam logic [31:0] STOPPED = 32'h1;
  localparam logic [31:0] PENDING = 32'h2;
  localparam logic [31:0] SAMPLE_RESET = 32'h4;
  localparam logic [31:0] OVERFLOW = 32'h100;
  localparam logic [31:0] EARLY_START = 32'h200;
  localparam logic [31:0] RESERVED = 32'h400;

  // clocks and resets
  logic clk_sample = 1'b0;
  logic hclk = 1'b0;
  logic rst_sample_n = 1'b1;
  logic rst_n;
  logic hresetn = 1'b1;
  int   seed;
  int   hclk_phase;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    hclk_phase = $urandom_range(2 * FABRIC_HALF - 1, 1);
    #(hclk_phase);
    forever #(FABRIC_HALF) hclk = ~hclk;
  end

  initial begin
    forever #(SAMPLE_HALF) clk_sample = ~clk_sample;
  end

  reset_sync u_reset_sync (
    .clk       (clk_sample),
    .rst_in_n  (rst_sample_n),
    .scan_mode (1'b0),
    .rst_out_n (rst_n)
  );

  // bus
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  // table port
  logic        tw_read;
  logic        tw_write;
  logic [8:0]  tw_addr;
  logic [31:0] tw_wdata;
  logic [31:0] tw_rdata;
  logic [31:0] tw_rdata_sample;

  // between the halves
  logic        control_enable;
  logic        control_request;
  logic [3:0]  control_avg_shift;
  logic        control_acknowledge;
  logic        clear_request;
  logic [2:0]  clear_mask;
  logic        clear_acknowledge;
  logic        snapshot_request;
  logic        snapshot_select;
  logic        snapshot_acknowledge;
  logic [31:0] snapshot_count;
  logic        stopped_flag;
  logic        released;
  logic [2:0]  sticky;

  // datapath stand-in
  logic        frame_active = 1'b0;
  logic        frame_first = 1'b0;
  logic        stopped;
  logic        early_start = 1'b0;
  logic        overflow = 1'b0;
  logic        sweep_delivered = 1'b0;
  logic        sweep_dropped = 1'b0;
  logic        enable;
  logic [3:0]  avg_shift;

  ahb_registers u_registers (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hwdata               (hwdata),
    .hready               (hreadyout),
    .hrdata               (hrdata),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .tw_read              (tw_read),
    .tw_write             (tw_write),
    .tw_addr              (tw_addr),
    .tw_wdata             (tw_wdata),
    .tw_rdata             (tw_rdata),
    .control_enable       (control_enable),
    .control_request      (control_request),
    .control_avg_shift    (control_avg_shift),
    .control_acknowledge  (control_acknowledge),
    .clear_request        (clear_request),
    .clear_mask           (clear_mask),
    .clear_acknowledge    (clear_acknowledge),
    .snapshot_request     (snapshot_request),
    .snapshot_select      (snapshot_select),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_count       (snapshot_count),
    .sample_stopped       (stopped_flag),
    .sample_released      (released),
    .sample_sticky        (sticky)
  );

  sample_registers u_sample_registers (
    .clk                  (clk_sample),
    .rst_n                (rst_n),
    .control_enable       (control_enable),
    .control_request      (control_request),
    .control_avg_shift    (control_avg_shift),
    .control_acknowledge  (control_acknowledge),
    .clear_request        (clear_request),
    .clear_mask           (clear_mask),
    .clear_acknowledge    (clear_acknowledge),
    .snapshot_request     (snapshot_request),
    .snapshot_select      (snapshot_select),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_count       (snapshot_count),
    .stopped_flag         (stopped_flag),
    .released             (released),
    .sticky               (sticky),
    .frame_active         (frame_active),
    .frame_first          (frame_first),
    .stopped              (stopped),
    .early_start          (early_start),
    .overflow             (overflow),
    .sweep_delivered      (sweep_delivered),
    .sweep_dropped        (sweep_dropped),
    .enable               (enable),
    .avg_shift            (avg_shift)
  );

  sram_512x32 u_twiddle (
    .clk0   (hclk),
    .read0  (tw_read),
    .write0 (tw_write),
    .addr0  (tw_addr),
    .wdata0 (tw_wdata),
    .rdata0 (tw_rdata),
    .clk1   (clk_sample),
    .read1  (1'b0),
    .addr1  (9'd0),
    .rdata1 (tw_rdata_sample)
  );

  // The input stage stand-in leaves STOPPED at once on an enable and returns
  // to it a fixed flush time after a disable.
  int flush_count;

  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      stopped <= 1'b1;
      flush_count <= 0;
    end else if (enable) begin
      stopped <= 1'b0;
      flush_count <= FLUSH_CYCLES;
    end else if (flush_count != 0) begin
      flush_count <= flush_count - 1;
    end else begin
      stopped <= 1'b1;
    end
  end

  // frames
  logic frames_on = 1'b0;
  int   frame_position = 0;

  always @(posedge clk_sample) begin
    if (frame_position != 0) begin
      frame_first <= 1'b0;
      frame_position <= (frame_position == FRAME_CYCLES - 1) ? 0 : frame_position + 1;
      frame_active <= (frame_position != FRAME_CYCLES - 1) || frames_on;
      if (frame_position == FRAME_CYCLES - 1 && frames_on) begin
        frame_first <= 1'b1;
        frame_position <= 1;
      end
    end else if (frames_on) begin
      frame_active <= 1'b1;
      frame_first <= 1'b1;
      frame_position <= 1;
    end else begin
      frame_active <= 1'b0;
      frame_first <= 1'b0;
    end
  end

  // event counts as the sample domain sees them
  longint delivered_events = 0;
  longint dropped_events = 0;
  longint total_delivered = 0;
  longint total_dropped = 0;

  always @(posedge clk_sample) begin
    total_delivered <= total_delivered + longint'(sweep_delivered);
    total_dropped <= total_dropped + longint'(sweep_dropped);
  end

  always @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      delivered_events <= 0;
      dropped_events <= 0;
    end else begin
      delivered_events <= delivered_events + longint'(sweep_delivered);
      dropped_events <= dropped_events + longint'(sweep_dropped);
    end
  end

  // checks and figures
  int checks = 0;
  int failures = 0;
  int worst_register_waits = 0;
  int worst_table_waits = 0;
  int worst_counter_waits = 0;
  int least_counter_waits = 1000;
  int worst_counter_pair_waits = 0;
  int worst_abort_waits = 0;
  int worst_pending_edges = 0;
  int worst_pending_busy_edges = 0;
  int worst_reshow_edges = 0;
  int worst_enable_edges = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // AHB-Lite master
  // Transfers are queued and run back to back, with each address phase in the
  // data phase of the one before.
  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
  } transfer_t;

  typedef struct packed {
    logic [31:0] data;
    logic        error;
    logic [31:0] waits;
    logic [63:0] delivered_low;
    logic [63:0] delivered_high;
    logic [63:0] dropped_low;
    logic [63:0] dropped_high;
  } result_t;

  transfer_t queue[$];
  result_t   results[$];
  logic      bus_hold = 1'b1;
  logic      address_valid = 1'b0;
  logic      data_valid = 1'b0;
  transfer_t address_transfer;
  transfer_t data_transfer;
  int        data_waits;
  longint    delivered_at_address;
  longint    dropped_at_address;
  logic      error_first_seen;
  longint    hclk_edges = 0;

  always @(posedge hclk) begin
    hclk_edges <= hclk_edges + 1;
    if (!hresetn) begin
      data_valid = 1'b0;
      address_valid = 1'b0;
    end

    if (data_valid) begin
      if (hreadyout) begin
        results.push_back('{hrdata, hresp, 32'(data_waits), 64'(delivered_at_address), 64'(delivered_events),
                            64'(dropped_at_address), 64'(dropped_events)});
        check(hresp == error_first_seen, "ERROR response without its first cycle, or a first cycle without ERROR");
        data_valid = 1'b0;
      end else begin
        data_waits++;
        if (hresp) begin
          check(!error_first_seen, "ERROR first cycle repeated");
          error_first_seen = 1'b1;
        end
      end
    end

    if (hreadyout || !hresetn) begin
      if (address_valid && hresetn) begin
        data_valid = 1'b1;
        data_transfer = address_transfer;
        data_waits = 0;
        error_first_seen = 1'b0;
        delivered_at_address = delivered_events;
        dropped_at_address = dropped_events;
        hwdata <= address_transfer.write ? address_transfer.data : 32'($urandom);
      end
      if (!bus_hold && queue.size() != 0) begin
        address_transfer = queue.pop_front();
        address_valid = 1'b1;
        hsel <= 1'b1;
        htrans <= 2'b10;
        haddr <= address_transfer.address;
        hwrite <= address_transfer.write;
        hsize <= address_transfer.size;
      end else begin
        address_valid = 1'b0;
        hsel <= 1'($urandom);
        htrans <= 2'($urandom) & 2'b01;
        haddr <= 12'($urandom);
        hwrite <= 1'($urandom);
        hsize <= 3'($urandom);
      end
    end
  end

  task automatic put(input logic write, input logic [11:0] address, input logic [31:0] data = 0,
                     input logic [2:0] size = 3'b010);
    queue.push_back('{write, address, size, data});
  endtask

  task automatic drain(output result_t result[$]);
    int wanted;
    wanted = results.size() + queue.size() + int'(address_valid) + int'(data_valid);
    while (results.size() < wanted) begin
      @(posedge hclk);
    end
    @(negedge hclk);
    result = results;
    results.delete();
  endtask

  task automatic read_word(input logic [11:0] address, output logic [31:0] data, output logic error,
                           output int waits);
    result_t result[$];
    put(1'b0, address);
    drain(result);
    data = result[result.size() - 1].data;
    error = result[result.size() - 1].error;
    waits = int'(result[result.size() - 1].waits);
    if (!error && address == STATUS) begin
      check((data & 32'hffff_f8f8) == 0 && !data[10], $sformatf("STATUS %h has bits outside its fields", data));
    end
    if (!error && address < DELIVERED) begin
      check(waits == 1, $sformatf("register read at %h took %0d wait states", address, waits));
      worst_register_waits = waits > worst_register_waits ? waits : worst_register_waits;
    end
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data, output logic error);
    result_t result[$];
    put(1'b1, address, data);
    drain(result);
    error = result[result.size() - 1].error;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                             input string what);
    logic [31:0] data;
    logic        error;
    int          waits;
    read_word(address, data, error, waits);
    check(!error && (data & mask) == value, $sformatf("%s: read %h at %h, wanted %h under %h", what, data, address, value, mask));
  endtask

  task automatic expect_error(input logic write, input logic [11:0] address, input logic [2:0] size,
                              input string what);
    result_t result[$];
    put(write, address, 32'($urandom), size);
    drain(result);
    check(result[0].error && result[0].waits == 1, $sformatf("%s: no two-cycle ERROR at %h", what, address));
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic sample_cycles(input int count);
    repeat (count) @(posedge clk_sample);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string what);
    logic [31:0] data;
    logic        error;
    int          waits;
    int          tries;
    tries = 0;
    do begin
      read_word(STATUS, data, error, waits);
      tries++;
    end while ((data & mask) != value && tries < limit);
    check((data & mask) == value, $sformatf("%s: STATUS %h, wanted %h under %h", what, data, value, mask));
  endtask

  // Stimulus from the tests changes at falling edges, away from the sampling edge.
  task automatic pulse(input int which);
    @(negedge clk_sample);
    case (which)
      0: overflow = 1'b1;
      1: early_start = 1'b1;
      2: sweep_delivered = 1'b1;
      default: sweep_dropped = 1'b1;
    endcase
    @(negedge clk_sample);
    overflow = 1'b0;
    early_start = 1'b0;
    sweep_delivered = 1'b0;
    sweep_dropped = 1'b0;
  endtask

  // Release hresetn on an hclk edge and start a transfer on the same edge,
  // so that its address phase is sampled by the first edge out of reset.
  task automatic release_fabric_with(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(negedge hclk);
    put(write, address, data);
    bus_hold = 1'b0;
    @(posedge hclk);
    #1000;
    hresetn = 1'b1;
  endtask

  task automatic fabric_reset(input int cycles);
    @(negedge hclk);
    bus_hold = 1'b1;
    hresetn = 1'b0;
    fabric_cycles(cycles);
  endtask

  // Every weight that reaches the sample side must be one that was written.
  logic [15:0] written_shifts = 16'h0010;
  logic [3:0]  avg_shift_before = 4'd4;

  always @(posedge clk_sample) begin
    if (rst_n && avg_shift != avg_shift_before) begin
      check(written_shifts[avg_shift], $sformatf("averaging weight %0d was never written", avg_shift));
    end
    avg_shift_before <= avg_shift;
  end

  // A sample reset leaves CONTROL in the fabric, so in the first cycle after the release the sample
  // side already sees an ENABLE that has been steady for four cycles, and a sweep start there is framed.
  logic rst_n_before = 1'b0;
  logic control_enable_before = 1'b0;
  int   enable_steady_cycles = 0;

  always @(negedge clk_sample) begin
    if (rst_n && !rst_n_before && enable_steady_cycles >= 4) begin
      check(enable == control_enable,
            $sformatf("first cycle after the sample reset: enable %b, while ENABLE has been %b", enable, control_enable));
    end
    enable_steady_cycles <= (control_enable == control_enable_before) ? enable_steady_cycles + 1 : 0;
    control_enable_before <= control_enable;
    rst_n_before <= rst_n;
  end

  // No control output is unknown outside reset (seen only in a four-state run).
  // hrdata is left out, because a read of a table word never written is unknown.
  always @(posedge hclk) begin
    if (hresetn) begin
      check(!$isunknown({hreadyout, hresp, tw_read, tw_write, control_enable, control_request, clear_request,
                         snapshot_request, u_registers.pending, u_registers.sticky_view}),
            "unknown fabric control output");
    end
  end

  always @(posedge clk_sample) begin
    if (rst_n) begin
      check(!$isunknown({enable, avg_shift, control_acknowledge, clear_acknowledge, snapshot_acknowledge, sticky,
                         released, stopped_flag}),
            "unknown sample control output");
    end
  end

  // Once PENDING is clear, the sample side holds exactly the fabric's CONTROL.
  // PENDING includes the synchronized reset state, so the check waits for it.
  always @(posedge hclk) begin
    if (hresetn && u_sample_registers.released && !u_registers.pending) begin
      check(avg_shift == u_registers.avg_shift_shadow && enable == control_enable,
            $sformatf("PENDING clear while the sample side holds %0d/%0d and CONTROL %0d/%0d",
                      avg_shift, enable, u_registers.avg_shift_shadow, control_enable));
    end
  end

  // ENABLE latency in clk_sample edges from the edge that ends the write
  logic enable_target = 1'b0;
  logic enable_tracking = 1'b0;
  int   enable_edges = 0;

  always @(posedge hclk) begin
    if (u_registers.control_write && hwdata[0] != control_enable) begin
      enable_target = hwdata[0];
      enable_tracking = 1'b1;
      enable_edges = 0;
    end
  end

  always @(posedge clk_sample) begin
    if (enable_tracking && !rst_n) begin
      enable_tracking = 1'b0;
    end else if (enable_tracking) begin
      enable_edges++;
      if (enable == enable_target) begin
        worst_enable_edges = enable_edges - 1 > worst_enable_edges ? enable_edges - 1 : worst_enable_edges;
        enable_tracking = 1'b0;
      end
    end
  end

  // PENDING time in hclk edges from the edge that ends a CONTROL write, while
  // no frame runs and the sample domain stays out of reset
  longint pending_from = -1;
  logic   pending_from_idle = 1'b0;

  always @(posedge hclk) begin
    if (!hresetn || !u_registers.released_sync) begin
      pending_from <= -1;
    end else if (u_registers.control_write) begin
      pending_from <= frames_on ? -1 : hclk_edges;
      pending_from_idle <= !u_registers.pending && !u_registers.control_acknowledge_sync;
    end else if (pending_from >= 0 && !u_registers.pending) begin
      if (pending_from_idle && int'(hclk_edges - pending_from) - 1 > worst_pending_edges) begin
        worst_pending_edges = int'(hclk_edges - pending_from) - 1;
      end
      if (!pending_from_idle && int'(hclk_edges - pending_from) - 1 > worst_pending_busy_edges) begin
        worst_pending_busy_edges = int'(hclk_edges - pending_from) - 1;
      end
      pending_from <= -1;
    end
  end

  // twiddle table contents as written
  logic [31:0] table_words[512];
  logic [511:0] table_known = '0;

  task automatic table_write_read(input int count);
    result_t result[$];
    int      address[$];
    int      index;
    int      pick;
    for (int i = 0; i < count; i++) begin
      pick = $urandom_range(3, 0);
      index = (pick == 0 && address.size() != 0) ? address[address.size() - 1] : $urandom_range(511, 0);
      if ($urandom_range(1, 0) == 1) begin
        logic [31:0] word;
        word = $urandom;
        put(1'b1, TABLE + 12'(index * 4), word);
        table_words[index] = word;
        table_known[index] = 1'b1;
      end else begin
        put(1'b0, TABLE + 12'(index * 4));
      end
      address.push_back(index);
    end
    drain(result);
    foreach (result[i]) begin
      check(!result[i].error, "table access got ERROR while stopped");
    end
  endtask

  task automatic table_check(input int count);
    logic [31:0] data;
    logic        error;
    int          waits;
    int          index;
    for (int i = 0; i < count; i++) begin
      index = $urandom_range(511, 0);
      if (table_known[index]) begin
        read_word(TABLE + 12'(index * 4), data, error, waits);
        check(!error && data == table_words[index], $sformatf("table word %0d read %h, wanted %h", index, data, table_words[index]));
        worst_table_waits = waits > worst_table_waits ? waits : worst_table_waits;
      end
    end
  endtask

  // Every write is checked by the read that follows it in the next address phase.
  task automatic table_pairs(input int count);
    result_t result[$];
    int      index[$];
    logic [31:0] word[$];
    for (int i = 0; i < count; i++) begin
      index.push_back($urandom_range(511, 0));
      word.push_back($urandom);
      put(1'b1, TABLE + 12'(index[i] * 4), word[i]);
      put(1'b0, TABLE + 12'(index[i] * 4));
      table_words[index[i]] = word[i];
      table_known[index[i]] = 1'b1;
    end
    drain(result);
    for (int i = 0; i < count; i++) begin
      check(!result[2 * i + 1].error && result[2 * i + 1].data == word[i],
            $sformatf("table read right after write of word %0d: %h, wanted %h", index[i], result[2 * i + 1].data, word[i]));
      worst_table_waits = int'(result[2 * i + 1].waits) > worst_table_waits ? int'(result[2 * i + 1].waits) : worst_table_waits;
    end
  endtask

  task automatic counter_check(input logic [11:0] address, input string what);
    result_t result[$];
    put(1'b0, address);
    drain(result);
    counter_judge(address, result[0], 1'b0, what);
  endtask

  task automatic counter_judge(input logic [11:0] address, input result_t result, input logic behind,
                               input string what);
    longint low;
    longint high;
    low = address == DROPPED ? longint'(result.dropped_low) : longint'(result.delivered_low);
    high = address == DROPPED ? longint'(result.dropped_high) : longint'(result.delivered_high);
    check(!result.error && longint'(result.data) >= (low & 64'hffff_ffff) && longint'(result.data) <= (high & 64'hffff_ffff),
          $sformatf("%s: counter %h read %0d, wanted %0d to %0d", what, address, result.data, low, high));
    if (behind) begin
      worst_counter_pair_waits = int'(result.waits) > worst_counter_pair_waits ? int'(result.waits) : worst_counter_pair_waits;
      check(result.waits <= 9, $sformatf("%s: %0d wait states behind another counter read", what, result.waits));
    end else begin
      worst_counter_waits = int'(result.waits) > worst_counter_waits ? int'(result.waits) : worst_counter_waits;
      least_counter_waits = int'(result.waits) < least_counter_waits ? int'(result.waits) : least_counter_waits;
      check(result.waits >= 4 && result.waits <= 6, $sformatf("%s: %0d wait states", what, result.waits));
    end
  endtask

  task automatic control_write_and_settle(input logic [31:0] value, input string what);
    logic error;
    written_shifts[value[7:4] > 8 ? 8 : value[7:4]] = 1'b1;
    write_word(CONTROL, value, error);
    check(!error, {what, ": CONTROL write got ERROR"});
    wait_status(PENDING, 0, 200, {what, ": PENDING clears"});
    sample_cycles(2);
    check(avg_shift == (value[7:4] > 8 ? 4'd8 : value[7:4]), $sformatf("%s: avg_shift %0d", what, avg_shift));
  endtask

  // tests

  task automatic test_reset_state;
    logic [31:0] data;
    logic        error;
    int          waits;
    // Both resets fall just after time 0, so that every flop sees the edge.
    #1;
    rst_sample_n = 1'b0;
    hresetn = 1'b0;
    fabric_cycles(10);
    release_fabric_with(1'b0, STATUS, 0);
    begin
      result_t result[$];
      drain(result);
      check(!result[0].error && result[0].data == (SAMPLE_RESET | PENDING | STOPPED),
            $sformatf("first-cycle STATUS read with the sample domain in reset: %h", result[0].data));
    end
    expect_error(1'b0, DELIVERED, 3'b010, "counter read during sample reset");
    expect_error(1'b0, DROPPED, 3'b010, "counter read during sample reset");
    @(negedge clk_sample);
    rst_sample_n = 1'b1;
    wait_status(32'hffff_ffff, STOPPED, 40, "STATUS once out of reset");
    expect_read(ID, 32'hffff_ffff, 32'h4f46_4452, "ID");
    expect_read(CONTROL, 32'hffff_ffff, 32'h0000_0040, "CONTROL reset value");
    counter_check(DELIVERED, "counter after reset");
    counter_check(DROPPED, "counter after reset");
    check(avg_shift == 4 && !enable, "sample side reset values");
  endtask

  task automatic test_register_access;
    logic error;
    control_write_and_settle(32'h0000_0030, "plain CONTROL write");
    expect_read(CONTROL, 32'hffff_ffff, 32'h0000_0030, "CONTROL read back");
    control_write_and_settle(32'hffff_fff0, "AVG_SHIFT above 8");
    expect_read(CONTROL, 32'hffff_ffff, 32'h0000_0080, "AVG_SHIFT stored as 8");
    control_write_and_settle(32'h0000_0000, "AVG_SHIFT 0");
    control_write_and_settle(32'h0000_0050, "AVG_SHIFT 5");
    write_word(STATUS, 32'hffff_f8ff, error);
    check(!error, "STATUS write of read-only bits");
    expect_read(STATUS, 32'hffff_ffff, STOPPED, "STATUS after writing read-only bits");
    expect_read(CONTROL, 32'hffff_ffff, 32'h0000_0050, "CONTROL untouched by STATUS write");
  endtask

  task automatic test_errors;
    logic error;
    logic [31:0] data;
    int waits;
    logic [31:0] word;
    result_t result[$];
    expect_error(1'b0, 12'h014, 3'b010, "unmapped read");
    expect_error(1'b1, 12'h014, 3'b010, "unmapped write");
    expect_error(1'b0, 12'h7fc, 3'b010, "unmapped read at the top of the register space");
    expect_error(1'b0, 12'h100, 3'b010, "unmapped read");
    expect_error(1'b0, 12'h024, 3'b010, "unmapped read aliasing a register");
    expect_error(1'b0, 12'h005, 3'b010, "unaligned read");
    expect_error(1'b1, 12'h806, 3'b010, "unaligned table write");
    expect_error(1'b0, CONTROL, 3'b000, "byte read");
    expect_error(1'b0, CONTROL, 3'b001, "halfword read");
    expect_error(1'b1, CONTROL, 3'b001, "halfword write");
    expect_error(1'b0, CONTROL, 3'b011, "doubleword read");
    expect_read(CONTROL, 32'hffff_ffff, 32'h0000_0050, "CONTROL after rejected writes");
    expect_error(1'b1, ID, 3'b010, "ID write");
    expect_read(ID, 32'hffff_ffff, 32'h4f46_4452, "ID after rejected write");
    expect_error(1'b1, DELIVERED, 3'b010, "counter write");
    expect_error(1'b1, DROPPED, 3'b010, "counter write");

    // table while running
    word = $urandom;
    write_word(TABLE + 12'h010, word, error);
    check(!error, "table write while stopped");
    table_words[4] = word;
    table_known[4] = 1'b1;
    control_write_and_settle(32'h0000_0051, "enable");
    wait_status(STOPPED, 0, 20, "STOPPED clears after enable");
    expect_error(1'b0, TABLE + 12'h010, 3'b010, "table read while running");
    expect_error(1'b1, TABLE + 12'h010, 3'b010, "table write while running");
    control_write_and_settle(32'h0000_0050, "disable");
    wait_status(STOPPED, STOPPED, 40, "STOPPED after disable");
    read_word(TABLE + 12'h010, data, error, waits);
    check(!error && data == word, "table word untouched by a rejected write");

    // a transfer in the second ERROR cycle
    put(1'b0, 12'h014);
    put(1'b0, ID);
    put(1'b1, 12'h018, 0);
    put(1'b0, CONTROL);
    drain(result);
    check(result[0].error && !result[1].error && result[1].data == 32'h4f46_4452,
          "read in the second ERROR cycle");
    check(result[2].error && !result[3].error && result[3].data == 32'h0000_0050,
          "read after an ERROR write");
  endtask

  task automatic test_table;
    table_write_read(200);
    table_pairs(40);
    for (int i = 0; i < 512; i++) begin
      put(1'b1, TABLE + 12'(i * 4), 32'(i * 32'h0101_0101) ^ 32'h5a5a_0000);
      table_words[i] = 32'(i * 32'h0101_0101) ^ 32'h5a5a_0000;
    end
    table_known = '1;
    begin
      result_t result[$];
      drain(result);
    end
    table_check(300);
  endtask

  task automatic test_consecutive_control;
    result_t result[$];
    logic [31:0] value;
    logic [31:0] last;
    // three writes in consecutive cycles
    written_shifts[1] = 1'b1;
    written_shifts[2] = 1'b1;
    written_shifts[7] = 1'b1;
    put(1'b1, CONTROL, 32'h10);
    put(1'b1, CONTROL, 32'h20);
    put(1'b1, CONTROL, 32'h70);
    put(1'b0, STATUS);
    drain(result);
    check((result[3].data & PENDING) != 0, "PENDING right after consecutive writes");
    wait_status(PENDING, 0, 200, "PENDING clears after consecutive writes");
    check(avg_shift == 7, $sformatf("last of consecutive writes arrives: %0d", avg_shift));
    expect_read(CONTROL, 32'hffff_ffff, 32'h70, "CONTROL after consecutive writes");

    // random bursts with random gaps
    for (int round = 0; round < 60; round++) begin
      int writes;
      writes = $urandom_range(5, 1);
      for (int i = 0; i < writes; i++) begin
        value = {24'd0, 4'($urandom_range(8, 0)), 4'd0};
        written_shifts[value[7:4]] = 1'b1;
        put(1'b1, CONTROL, value);
        last = value;
        if ($urandom_range(2, 0) == 0) begin
          put(1'b0, STATUS);
        end
      end
      drain(result);
      fabric_cycles($urandom_range(12, 0));
      if ($urandom_range(1, 0) == 1) begin
        wait_status(PENDING, 0, 200, "PENDING clears after a burst");
        sample_cycles(2);
        check(avg_shift == last[7:4], $sformatf("last value of a burst arrives: %0d, wanted %0d", avg_shift, last[7:4]));
      end
    end
    wait_status(PENDING, 0, 200, "PENDING clears after the bursts");
    sample_cycles(2);
    check(avg_shift == last[7:4], "last value of the bursts arrives");

    // during frames the weight waits for the next frame start
    frames_on = 1'b1;
    sample_cycles(100);
    written_shifts[3] = 1'b1;
    put(1'b1, CONTROL, 32'h30);
    drain(result);
    fabric_cycles(40);
    expect_read(STATUS, PENDING, PENDING, "PENDING held during a frame");
    check(avg_shift == last[7:4], "weight not taken inside a frame");
    @(posedge clk_sample iff frame_first);
    sample_cycles(2);
    check(avg_shift == 3, "weight taken with the first sample of the next frame");
    wait_status(PENDING, 0, 30, "PENDING clears after the frame start");
    frames_on = 1'b0;
    @(negedge frame_active);
    written_shifts[6] = 1'b1;
    control_write_and_settle(32'h60, "weight between frames");
  endtask

  task automatic test_clear;
    logic [31:0] data;
    logic error;
    int waits;
    result_t result[$];
    longint start;
    pulse(0);
    pulse(1);
    wait_status(OVERFLOW | EARLY_START, OVERFLOW | EARLY_START, 10, "both sticky bits set");

    // a read right behind the clear shows it
    put(1'b1, STATUS, OVERFLOW);
    put(1'b0, STATUS);
    drain(result);
    check((result[1].data & (OVERFLOW | EARLY_START)) == EARLY_START,
          $sformatf("read right after clearing OVERFLOW: %h", result[1].data));
    fabric_cycles(20);
    expect_read(STATUS, OVERFLOW | EARLY_START | RESERVED, EARLY_START, "OVERFLOW stays clear");

    // a clear of one bit while the other bit's event arrives
    pulse(0);
    wait_status(OVERFLOW, OVERFLOW, 10, "OVERFLOW set again");
    put(1'b1, STATUS, EARLY_START);
    fork
      drain(result);
      begin
        @(posedge clk_sample iff u_sample_registers.clear_take);
        @(negedge clk_sample);
        overflow = 1'b1;
        @(negedge clk_sample);
        overflow = 1'b0;
      end
    join
    fabric_cycles(20);
    expect_read(STATUS, OVERFLOW | EARLY_START, OVERFLOW, "clear of EARLY_START with an OVERFLOW event in flight");

    // set wins over a clear in the same cycle
    put(1'b1, STATUS, OVERFLOW);
    put(1'b0, STATUS);
    fork
      drain(result);
      begin
        @(negedge clk_sample iff u_sample_registers.clear_take);
        overflow = 1'b1;
        @(negedge clk_sample);
        overflow = 1'b0;
      end
    join
    check((result[1].data & OVERFLOW) == 0, "cleared bit hidden during the handshake");
    start = hclk_edges;
    wait_status(OVERFLOW, OVERFLOW, 30, "set wins over a coincident clear");

    // an event after the clear shows again within the handshake
    put(1'b1, STATUS, OVERFLOW);
    fork
      drain(result);
      begin
        @(posedge clk_sample iff u_sample_registers.clear_take);
        pulse(0);
      end
    join
    start = hclk_edges - 1;
    do begin
      read_word(STATUS, data, error, waits);
    end while ((data & OVERFLOW) == 0 && hclk_edges - start < 100);
    check((data & OVERFLOW) != 0, "event after a clear shows again");
    worst_reshow_edges = int'(hclk_edges - start) > worst_reshow_edges ? int'(hclk_edges - start) : worst_reshow_edges;

    // clears written during a handshake are collected
    pulse(0);
    pulse(1);
    wait_status(OVERFLOW | EARLY_START, OVERFLOW | EARLY_START, 10, "both sticky bits set before collected clears");
    fabric_cycles(20);
    put(1'b1, STATUS, OVERFLOW);
    put(1'b1, STATUS, EARLY_START);
    put(1'b1, STATUS, RESERVED);
    put(1'b0, STATUS);
    drain(result);
    check((result[3].data & (OVERFLOW | EARLY_START | RESERVED)) == 0, "both clears shown at once");
    fabric_cycles(30);
    expect_read(STATUS, 32'hffff_ff00, 0, "both clears taken");
    check(sticky == 3'b000, "sticky bits clear in the sample domain");

    // without an event a cleared bit never shows again, whatever the read's timing
    for (int round = 0; round < 60; round++) begin
      pulse(0);
      wait_status(OVERFLOW, OVERFLOW, 10, "OVERFLOW set before a polled clear");
      fabric_cycles($urandom_range(3, 0));
      put(1'b1, STATUS, OVERFLOW);
      repeat (14) begin
        put(1'b0, STATUS);
      end
      drain(result);
      foreach (result[i]) begin
        if (i > 0) begin
          check((result[i].data & OVERFLOW) == 0, $sformatf("cleared OVERFLOW shows again in read %0d after the clear", i));
        end
      end
    end

    // random events and clears
    for (int round = 0; round < 100; round++) begin
      fork
        begin
          sample_cycles($urandom_range(20, 0));
          pulse($urandom_range(1, 0));
        end
        begin
          put(1'b1, STATUS, {21'd0, 3'($urandom), 8'd0});
          put(1'b0, STATUS);
          drain(result);
        end
      join
      fabric_cycles(25);
      read_word(STATUS, data, error, waits);
      check(data[10:8] == {1'b0, sticky[1:0]}, $sformatf("STATUS %h against sticky bits %b when settled", data, sticky));
    end
    put(1'b1, STATUS, OVERFLOW | EARLY_START);
    drain(result);
    fabric_cycles(25);
  endtask

  task automatic test_fabric_reset;
    logic [31:0] data;
    logic error;
    int waits;
    result_t result[$];
    longint delivered_before;
    control_write_and_settle(32'h0000_0021, "enable before the fabric reset");
    repeat (5) pulse(2);
    pulse(0);
    pulse(1);
    wait_status(OVERFLOW | EARLY_START, OVERFLOW | EARLY_START, 10, "sticky bits set before the fabric reset");
    delivered_before = delivered_events;

    // a clear written just before the reset is dropped
    put(1'b1, STATUS, OVERFLOW | EARLY_START);
    @(posedge hclk iff u_registers.status_write);
    #1000;
    hresetn = 1'b0;
    bus_hold = 1'b1;
    results.delete();
    fabric_cycles(3);
    release_fabric_with(1'b0, STATUS, 0);
    drain(result);
    check(!result[0].error && result[0].data == (OVERFLOW | EARLY_START | PENDING),
          $sformatf("first-cycle STATUS after a fabric reset: %h", result[0].data));
    expect_read(CONTROL, 32'hffff_ffff, 32'h40, "CONTROL after a fabric reset");
    written_shifts = 16'h0010 | written_shifts;
    wait_status(PENDING | STOPPED, STOPPED, 60, "reset value sent and datapath stopped");
    check(avg_shift == 4 && !enable, "sample side follows the fabric reset");
    expect_read(STATUS, OVERFLOW | EARLY_START, OVERFLOW | EARLY_START, "sticky bits kept");
    counter_check(DELIVERED, "counter kept through a fabric reset");
    check(delivered_events == delivered_before, "no sweep counted during the fabric reset");

    // the first cycle after the reset can be a counter read
    fabric_reset(3);
    release_fabric_with(1'b0, DELIVERED, 0);
    drain(result);
    counter_judge(DELIVERED, result[0], 1'b0, "first-cycle counter read after a fabric reset");

    // the first cycle after the reset can be a write
    fabric_reset(1);
    release_fabric_with(1'b1, CONTROL, 32'h0000_0071);
    written_shifts[7] = 1'b1;
    drain(result);
    check(!result[0].error, "first-cycle CONTROL write after a fabric reset");
    expect_read(CONTROL, 32'hffff_ffff, 32'h71, "first-cycle write landed");
    wait_status(PENDING, 0, 60, "first-cycle write sent");
    sample_cycles(2);
    check(avg_shift == 7 && enable, "first-cycle write reached the sample side");

    // a fabric reset in the middle of each handshake
    for (int round = 0; round < 40; round++) begin
      logic [31:0] value;
      value = {24'd0, 4'($urandom_range(8, 0)), 4'd0};
      written_shifts[value[7:4]] = 1'b1;
      pulse(0);
      pulse(1);
      put(1'b1, CONTROL, value);
      put(1'b1, STATUS, OVERFLOW);
      put(1'b0, $urandom_range(1, 0) == 1 ? DELIVERED : DROPPED);
      fabric_cycles($urandom_range(12, 1));
      @(negedge hclk);
      #($urandom_range(2 * FABRIC_HALF - 1, 1));
      hresetn = 1'b0;
      bus_hold = 1'b1;
      queue.delete();
      results.delete();
      fabric_cycles($urandom_range(4, 1));
      release_fabric_with(1'b0, STATUS, 0);
      drain(result);
      check((result[0].data & EARLY_START) != 0, "bit outside the clear mask survives a fabric reset");
      wait_status(PENDING, 0, 60, "handshakes idle after a fabric reset");
      sample_cycles(2);
      check(avg_shift == 4, "reset value taken after a fabric reset in a handshake");
      counter_check(DELIVERED, "counter read after a fabric reset in a handshake");
      counter_check(DROPPED, "counter read after a fabric reset in a handshake");
    end
    put(1'b1, STATUS, OVERFLOW | EARLY_START);
    drain(result);
    wait_status(STOPPED, STOPPED, 60, "stopped after the fabric resets");
  endtask

  task automatic test_sample_reset;
    logic [31:0] data;
    logic error;
    int waits;
    result_t result[$];
    control_write_and_settle(32'h0000_0061, "enable before the sample reset");
    written_shifts[6] = 1'b1;
    repeat (3) pulse(2);
    pulse(3);
    pulse(0);
    wait_status(OVERFLOW, OVERFLOW, 10, "sticky bit set before the sample reset");

    // reset right after the counter read's address phase
    put(1'b0, DELIVERED);
    @(posedge hclk iff (hsel && htrans[1] && hreadyout && haddr == DELIVERED));
    #1000;
    rst_sample_n = 1'b0;
    drain(result);
    check(result[0].error, "pending snapshot ends with ERROR on a sample reset");
    worst_abort_waits = int'(result[0].waits) > worst_abort_waits ? int'(result[0].waits) : worst_abort_waits;
    check(result[0].waits <= 6, $sformatf("ERROR came %0d wait states into the read", result[0].waits));

    fabric_cycles(4);
    expect_read(STATUS, 32'hffff_ffff, SAMPLE_RESET | PENDING | STOPPED, "STATUS during a sample reset");
    expect_error(1'b0, DROPPED, 3'b010, "counter read during a sample reset");
    begin
      logic [31:0] word;
      word = $urandom;
      write_word(TABLE + 12'h020, word, error);
      table_words[8] = word;
      expect_read(TABLE + 12'h020, 32'hffff_ffff, word, "table access during a sample reset");
    end
    written_shifts[2] = 1'b1;
    write_word(CONTROL, 32'h0000_0021, error);
    check(!error, "CONTROL write during a sample reset");
    fabric_cycles(10);
    check(avg_shift == 4 && (!enable || enable == control_enable), "sample side held in reset");
    @(negedge clk_sample);
    rst_sample_n = 1'b1;
    wait_status(PENDING | SAMPLE_RESET, 0, 60, "CONTROL sent again after the sample reset");
    sample_cycles(2);
    check(avg_shift == 2 && enable, "sample side takes CONTROL after its reset");
    expect_read(STATUS, OVERFLOW | EARLY_START, 0, "sticky bits cleared by the sample reset");
    counter_check(DELIVERED, "counter after the sample reset");
    counter_check(DROPPED, "counter after the sample reset");

    // sample resets at random points of every handshake
    for (int round = 0; round < 40; round++) begin
      logic [31:0] value;
      logic [11:0] address;
      value = {24'd0, 4'($urandom_range(8, 0)), 4'd1};
      written_shifts[value[7:4]] = 1'b1;
      pulse(2);
      address = $urandom_range(1, 0) == 1 ? DELIVERED : DROPPED;
      put(1'b1, CONTROL, value);
      put(1'b1, STATUS, OVERFLOW);
      put(1'b0, address);
      fork
        begin
          fabric_cycles($urandom_range(10, 0));
          #($urandom_range(2 * FABRIC_HALF - 1, 1));
          rst_sample_n = 1'b0;
          sample_cycles($urandom_range(8, 4));
          @(negedge clk_sample);
          rst_sample_n = 1'b1;
        end
        drain(result);
      join
      if (!result[2].error) begin
        check(longint'(result[2].data) <= (address == DROPPED ? total_dropped : total_delivered),
              "counter read around a sample reset");
      end
      check(!result[0].error && !result[1].error, "writes unaffected by a sample reset");
      wait_status(PENDING | SAMPLE_RESET, 0, 80, "handshakes idle after a sample reset");
      sample_cycles(2);
      check(avg_shift == value[7:4] && enable, $sformatf("CONTROL resent after a sample reset: %0d", avg_shift));
      counter_check(address, "counter read after a sample reset in a handshake");
    end
    control_write_and_settle(32'h0000_0020, "disable after the sample resets");
    wait_status(STOPPED, STOPPED, 60, "stopped after the sample resets");
  endtask

  task automatic test_counters;
    result_t result[$];
    // carry between the halves
    @(negedge clk_sample);
    sweep_delivered = 1'b1;
    sample_cycles(70000);
    @(negedge clk_sample);
    sweep_delivered = 1'b0;
    sample_cycles(2);
    repeat (5) pulse(3);
    counter_check(DELIVERED, "counter past the 16-bit carry");
    counter_check(DROPPED, "dropped counter");
    expect_read(DELIVERED, 32'hffff_ffff, 32'(delivered_events), "counter past the 16-bit carry, exact");

    // back to back reads while events arrive
    for (int round = 0; round < 100; round++) begin
      fork
        begin
          repeat ($urandom_range(30, 0)) begin
            pulse($urandom_range(3, 2));
          end
        end
        begin
          int reads;
          logic [11:0] address[$];
          reads = $urandom_range(4, 1);
          for (int i = 0; i < reads; i++) begin
            address.push_back($urandom_range(1, 0) == 1 ? DELIVERED : DROPPED);
            put(1'b0, address[i]);
          end
          drain(result);
          for (int i = 0; i < reads; i++) begin
            counter_judge(address[i], result[i], i > 0, "counter read under events");
          end
        end
      join
    end
  endtask

  task automatic test_random;
    result_t   result[$];
    transfer_t sent[$];
    logic [31:0] control_value;
    control_value = 32'h20;
    for (int round = 0; round < 300; round++) begin
      int count;
      count = $urandom_range(6, 1);
      sent.delete();
      for (int i = 0; i < count; i++) begin
        transfer_t transfer;
        int kind;
        kind = $urandom_range(7, 0);
        transfer.size = 3'b010;
        transfer.data = $urandom;
        case (kind)
          0: begin
            transfer.write = 1'b1;
            transfer.address = CONTROL;
            transfer.data = {24'd0, 4'($urandom_range(8, 0)), 4'd0};
            written_shifts[transfer.data[7:4]] = 1'b1;
          end
          1: begin
            transfer.write = 1'b0;
            transfer.address = CONTROL;
          end
          2: begin
            transfer.write = 1'b1;
            transfer.address = TABLE + 12'($urandom_range(511, 0) * 4);
          end
          3: begin
            transfer.write = 1'b0;
            transfer.address = TABLE + 12'($urandom_range(511, 0) * 4);
          end
          4: begin
            transfer.write = 1'b0;
            transfer.address = $urandom_range(1, 0) == 1 ? DELIVERED : DROPPED;
          end
          5: begin
            transfer.write = 1'b0;
            transfer.address = ID;
          end
          6: begin
            transfer.write = 1'($urandom);
            transfer.address = 12'h014 + 12'($urandom_range(500, 0) * 4);
          end
          default: begin
            transfer.write = 1'b1;
            transfer.address = STATUS;
            transfer.data = {21'd0, 3'($urandom), 8'd0};
          end
        endcase
        sent.push_back(transfer);
        queue.push_back(transfer);
      end
      fork
        begin
          repeat ($urandom_range(6, 0)) begin
            pulse($urandom_range(3, 0));
          end
        end
        drain(result);
      join
      for (int i = 0; i < count; i++) begin
        if (sent[i].address == CONTROL && sent[i].write) begin
          check(!result[i].error, "random CONTROL write");
          control_value = sent[i].data;
        end else if (sent[i].address == CONTROL) begin
          check(!result[i].error && result[i].data == control_value, $sformatf("random CONTROL read %h, wanted %h", result[i].data, control_value));
        end else if (sent[i].address >= TABLE && sent[i].write) begin
          check(!result[i].error, "random table write");
          table_words[sent[i].address[10:2]] = sent[i].data;
          table_known[sent[i].address[10:2]] = 1'b1;
        end else if (sent[i].address >= TABLE) begin
          check(!result[i].error && (!table_known[sent[i].address[10:2]] || result[i].data == table_words[sent[i].address[10:2]]),
                $sformatf("random table read %h", result[i].data));
        end else if (sent[i].address == DELIVERED || sent[i].address == DROPPED) begin
          counter_judge(sent[i].address, result[i],
                        i > 0 && !sent[i - 1].write && (sent[i - 1].address == DELIVERED || sent[i - 1].address == DROPPED),
                        "random counter read");
        end else if (sent[i].address == ID) begin
          check(!result[i].error && result[i].data == 32'h4f46_4452, "random ID read");
        end else if (sent[i].address == STATUS) begin
          check(!result[i].error, "random STATUS write");
        end else begin
          check(result[i].error && result[i].waits == 1, "random unmapped access");
        end
      end
    end
    wait_status(PENDING, 0, 60, "PENDING clears after the random traffic");
    sample_cycles(2);
    check(avg_shift == control_value[7:4], "last random CONTROL value arrives");
  endtask

  task automatic report;
    $display("FIGURE hclk_phase_ps %0d", hclk_phase);
    $display("FIGURE register_read_waits %0d", worst_register_waits);
    $display("FIGURE table_read_waits %0d", worst_table_waits);
    $display("FIGURE counter_read_waits %0d to %0d", least_counter_waits, worst_counter_waits);
    $display("FIGURE counter_read_waits_behind_another %0d", worst_counter_pair_waits);
    $display("FIGURE counter_abort_waits %0d", worst_abort_waits);
    $display("FIGURE pending_clear_edge %0d", worst_pending_edges);
    $display("FIGURE pending_clear_edge_behind_another %0d", worst_pending_busy_edges);
    $display("FIGURE enable_sample_edges %0d", worst_enable_edges);
    $display("FIGURE clear_reshow_edges %0d", worst_reshow_edges);
    if (failures == 0) begin
      $display("PASS registers seed %0d: %0d checks", seed, checks);
    end else begin
      $display("FAIL registers seed %0d: %0d of %0d checks failed", seed, failures, checks);
    end
  endtask

  initial begin
    $display("TEST reset_state at %0t", $time);
    test_reset_state();
    $display("TEST register_access at %0t", $time);
    test_register_access();
    $display("TEST errors at %0t", $time);
    test_errors();
    $display("TEST table at %0t", $time);
    test_table();
    $display("TEST consecutive_control at %0t", $time);
    test_consecutive_control();
    $display("TEST clear at %0t", $time);
    test_clear();
    $display("TEST fabric_reset at %0t", $time);
    test_fabric_reset();
    $display("TEST sample_reset at %0t", $time);
    test_sample_reset();
    $display("TEST counters at %0t", $time);
    test_counters();
    $display("TEST random at %0t", $time);
    test_random();
    report();
    $finish;
  end

  // A hang becomes a failure.
  initial begin
    #(64'd20_000_000_000);
    check(1'b0, "time limit reached");
    report();
    $finish;
  end

endmodule
