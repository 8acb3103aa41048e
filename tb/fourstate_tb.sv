`timescale 1ns/1ps
// Four-state start-up check: no control output of ofdr_combiner is unknown once its domain is out of reset.
module ofdr_combiner_fourstate_tb;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_DELIVERED = 12'h00C;
  localparam logic [11:0] ADDRESS_DROPPED = 12'h010;
  localparam logic [11:0] ADDRESS_TWIDDLE = 12'h800;
  localparam logic [11:0] ADDRESS_UNMAPPED = 12'h014;
  localparam logic [31:0] STOPPED = 32'h0000_0001;
  localparam logic [31:0] PENDING = 32'h0000_0002;
  localparam logic [31:0] ENABLE = 32'h0000_0001;
  localparam logic [31:0] AVG_SHIFT_3 = 32'h0000_0030;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_WORD = 3'b010;

  localparam real SAMPLE_PERIOD = 9.09;
  localparam real FABRIC_PERIOD = 20.0;
  localparam int SWEEP_CYCLES = 2048;
  localparam int WORDS_PER_SWEEP = 1024;
  localparam int STIMULUS_DEPTH = 1 << 14;
  localparam int REPORT_LIMIT = 20;

  // Three sweeps of the workload stimulus: the first starts at line 64
  localparam int STREAM_CYCLES = 64 + 3 * SWEEP_CYCLES;
  localparam int SWEEPS_EXPECTED = 3;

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

  assign hready = hreadyout;

  // failures
  int errors;
  int unknowns;

  function automatic void fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("FOURSTATE FAIL: %s (at %0t)", message, $time);
    end
  endfunction

  function automatic void unknown(input string name, input logic [31:0] value);
    unknowns++;
    fail($sformatf("%s is unknown (%b)", name, value));
  endfunction

  // clocks
  initial begin
    clk_sample = 1'b0;
    forever begin
      #(SAMPLE_PERIOD / 2.0);
      clk_sample = ~clk_sample;
    end
  end

  // The fabric clock starts 3.7 ns late so that its edges drift across the sample clock's
  initial begin
    hclk = 1'b0;
    #3.7;
    forever begin
      #(FABRIC_PERIOD / 2.0);
      hclk = ~hclk;
    end
  end

  // Checks start with the first edge after the reset is asserted, since every control
  // output is reset at once, and go on through the release and the rest of the run
  logic sample_checked;
  logic fabric_checked;
  int   sample_cycles_checked;
  int   fabric_cycles_checked;

  always @(posedge clk_sample) begin
    if (rst_sample_n === 1'b0) begin
      sample_checked <= 1'b1;
    end
  end

  always @(posedge hclk) begin
    if (hresetn === 1'b0) begin
      fabric_checked <= 1'b1;
    end
  end

  // Sample-domain outputs
  always @(negedge clk_sample) begin
    if (sample_checked === 1'b1) begin
      sample_cycles_checked++;
      if ($isunknown(out_valid)) begin
        unknown("out_valid", 32'(out_valid));
      end
      if ($isunknown(out_last)) begin
        unknown("out_last", 32'(out_last));
      end
      if ($isunknown(scan_out)) begin
        unknown("scan_out", 32'(scan_out));
      end
      if (out_valid === 1'b1 && $isunknown(out_data)) begin
        unknown("out_data with out_valid high", out_data);
      end
    end
  end

  // Fabric-domain outputs
  // A read completes in the cycle with hreadyout high, and hrdata counts only with an OKAY response
  logic        read_pending;
  logic [11:0] haddr_data;
  int          reads_checked;

  always @(posedge hclk) begin
    if (fabric_checked !== 1'b1) begin
      read_pending <= 1'b0;
    end else if (hreadyout === 1'b1) begin
      read_pending <= hsel && htrans[1] && !hwrite;
    end
  end

  always @(negedge hclk) begin
    if (fabric_checked === 1'b1) begin
      fabric_cycles_checked++;
      if ($isunknown(hreadyout)) begin
        unknown("hreadyout", 32'(hreadyout));
      end
      if ($isunknown(hresp)) begin
        unknown("hresp", 32'(hresp));
      end
      if ($isunknown(scan_out)) begin
        unknown("scan_out", 32'(scan_out));
      end
      if (read_pending && hreadyout === 1'b1 && hresp === 1'b0) begin
        reads_checked++;
        if ($isunknown(hrdata)) begin
          unknown($sformatf("hrdata of the read from %03h", haddr_data), hrdata);
        end
      end
    end
  end

  // Stream driver, on the falling edge
  logic [48:0] stimulus [STIMULUS_DEPTH];
  logic        playing;
  int          cursor;

  always @(negedge clk_sample) begin
    if (playing && cursor < STREAM_CYCLES) begin
      {in_sweep_start, in_delay, in_phase, in_sample_b, in_sample_a} <= stimulus[cursor];
      cursor <= cursor + 1;
    end else begin
      {in_sweep_start, in_delay, in_phase, in_sample_b, in_sample_a} <= 49'd0;
    end
  end

  // Sink: out_ready low one cycle in 29, well inside the stall budget
  int sink_cycle;
  int words;
  int sweeps;

  always @(negedge clk_sample) begin
    sink_cycle++;
    out_ready <= (sink_cycle % 29) != 0;
  end

  always @(posedge clk_sample) begin
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      words++;
      if (out_last === 1'b1) begin
        sweeps++;
      end
    end
  end

  // AHB master: one transfer at a time, driven and sampled on the falling edge

  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    @(negedge hclk);
    hsel <= 1'b1;
    htrans <= NONSEQ;
    hwrite <= write;
    haddr <= address;
    hsize <= SIZE_WORD;
    @(negedge hclk);
    haddr_data = address;
    hsel <= 1'b0;
    htrans <= IDLE;
    hwrite <= 1'b0;
    if (write) begin
      hwdata <= wdata;
    end
    while (hreadyout !== 1'b1) begin
      @(negedge hclk);
    end
    rdata = hrdata;
    error = hresp;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    ahb_transfer(1'b1, address, data, rdata, error);
    if (error !== 1'b0) begin
      fail($sformatf("write to %03h answered with ERROR", address));
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    ahb_transfer(1'b0, address, 32'd0, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("read from %03h answered with ERROR", address));
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int tries, input string what);
    logic [31:0] status;
    for (int i = 0; i < tries; i++) begin
      ahb_read(ADDRESS_STATUS, status);
      if ((status & mask) === value) begin
        return;
      end
    end
    fail($sformatf("STATUS %08h after %0d reads: %s", status, tries, what));
  endtask

  // Run
  logic [31:0] twiddle [512];
  logic [31:0] value;
  logic        error;

  initial begin
    errors = 0;
    unknowns = 0;
    sample_cycles_checked = 0;
    fabric_cycles_checked = 0;
    reads_checked = 0;
    sample_checked = 1'b0;
    fabric_checked = 1'b0;
    playing = 1'b0;
    cursor = 0;
    sink_cycle = 0;
    words = 0;
    sweeps = 0;
    haddr_data = '0;
    out_ready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    {in_sweep_start, in_delay, in_phase, in_sample_b, in_sample_a} = 49'd0;
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    haddr = '0;
    hsize = SIZE_WORD;
    hburst = '0;
    hprot = 4'b0011;
    hwdata = '0;

    $readmemh("tests/cases/workload/stimulus.hex", stimulus);
    $readmemh("tests/cases/twiddle.hex", twiddle);
    if ($isunknown(stimulus[STREAM_CYCLES - 1]) || $isunknown(twiddle[511])) begin
      fail("stimulus or twiddle table not read");
    end

    // Both resets start unknown, as at power-up, and are asserted before the first edge.
    // The outputs must still be unknown then, or the run did not start from X.
    #1.0;
    if (!$isunknown({out_valid, hreadyout})) begin
      fail("out_valid and hreadyout are known before the resets: registers did not start unknown");
    end
    #1.0;
    rst_sample_n = 1'b0;
    hresetn = 1'b0;
    repeat (6) @(posedge hclk);
    #1.3;
    hresetn = 1'b1;
    repeat (5) @(posedge clk_sample);
    #2.9;
    rst_sample_n = 1'b1;
    wait_status(32'hffff_ffff, STOPPED, 20, "sample domain out of reset");

    // Table, a few read-backs, enable
    for (int i = 0; i < 512; i++) begin
      ahb_write(ADDRESS_TWIDDLE + 12'(4 * i), twiddle[i]);
    end
    for (int i = 0; i < 512; i += 101) begin
      ahb_read(ADDRESS_TWIDDLE + 12'(4 * i), value);
      if (value !== twiddle[i]) begin
        fail($sformatf("TWIDDLE[%0d] reads %08h, written %08h", i, value, twiddle[i]));
      end
    end
    ahb_read(ADDRESS_ID, value);
    ahb_transfer(1'b0, ADDRESS_UNMAPPED, 32'd0, value, error);
    if (error !== 1'b1) begin
      fail("read from an unmapped address not answered with ERROR");
    end
    ahb_write(ADDRESS_CONTROL, ENABLE | AVG_SHIFT_3);
    wait_status(STOPPED | PENDING, 32'd0, 20, "enable taken");

    // Stream, with counter reads on the way
    @(negedge clk_sample);
    playing = 1'b1;
    while (cursor < STREAM_CYCLES) begin
      ahb_read(ADDRESS_DELIVERED, value);
      ahb_read(ADDRESS_DROPPED, value);
      repeat (200) @(negedge hclk);
    end

    // Disable: the flush frames push the last sweeps out
    ahb_write(ADDRESS_CONTROL, AVG_SHIFT_3);
    wait_status(STOPPED, STOPPED, 2000, "STOPPED after the disable");
    repeat (50) @(negedge clk_sample);
    ahb_read(ADDRESS_DELIVERED, value);
    if (value !== 32'(SWEEPS_EXPECTED) || sweeps != SWEEPS_EXPECTED || words != SWEEPS_EXPECTED * WORDS_PER_SWEEP) begin
      fail($sformatf("%0d words and %0d sweeps at the port, SWEEPS_DELIVERED %0d, %0d sweeps expected",
                     words, sweeps, value, SWEEPS_EXPECTED));
    end
    ahb_read(ADDRESS_STATUS, value);
    report();
  end

  // watchdog
  initial begin
    #400us;
    fail("watchdog at 400 us");
    report();
  end

  task automatic report();
    $display("fourstate: %0d sample and %0d fabric cycles checked, %0d reads, %0d words, %0d sweeps, %0d unknown outputs",
             sample_cycles_checked, fabric_cycles_checked, reads_checked, words, sweeps, unknowns);
    if (errors == 0 && sample_cycles_checked > 0 && fabric_cycles_checked > 0 && reads_checked > 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $error("FOURSTATE FAIL: %0d failures", errors);
    end
    $finish;
  endtask

endmodule
