// Unit testbench of unpack against the reference model vectors.
`timescale 1ns / 1ps

module unpack_tb;

  parameter int SAMPLE_WIDTH = 16;

  localparam int W = SAMPLE_WIDTH;
  localparam int SWEEP = 1024;
  localparam int MAX_SWEEPS = 16;
  localparam int LATENCY = 4;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                pair_valid = 1'b0;
  logic                pair_first = 1'b0;
  logic                pair_last = 1'b0;
  logic [1:0]          pair_tag = 2'b00;
  logic signed [W-1:0] z_re = '0;
  logic signed [W-1:0] z_im = '0;
  logic signed [W-1:0] y_re = '0;
  logic signed [W-1:0] y_im = '0;
  logic                bin_valid;
  logic                bin_first;
  logic                bin_last;
  logic [1:0]          bin_tag;
  logic signed [W-1:0] a_re;
  logic signed [W-1:0] a_im;
  logic signed [W-1:0] b_re;
  logic signed [W-1:0] b_im;

  logic [63:0] stimulus [MAX_SWEEPS * SWEEP];
  logic [63:0] expected [MAX_SWEEPS * SWEEP];
  int          gap [MAX_SWEEPS];
  int          tag [MAX_SWEEPS];
  int          sweeps;
  int          words;
  int          checked;
  int          errors;
  longint      cycle;
  longint      first_in [MAX_SWEEPS];
  int          first_seen;
  int          gated_edges;
  string       directory;

  always #5 clk = ~clk;

  unpack #(
    .SAMPLE_WIDTH (W)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .pair_valid (pair_valid),
    .pair_first (pair_first),
    .pair_last  (pair_last),
    .pair_tag   (pair_tag),
    .z_re       (z_re),
    .z_im       (z_im),
    .y_re       (y_re),
    .y_im       (y_im),
    .bin_valid  (bin_valid),
    .bin_first  (bin_first),
    .bin_last   (bin_last),
    .bin_tag    (bin_tag),
    .a_re       (a_re),
    .a_im       (a_im),
    .b_re       (b_re),
    .b_im       (b_im)
  );

  function automatic logic signed [W-1:0] field(logic [63:0] value, int place);
    return value[16 * place +: W];
  endfunction

  // vector files, each of which must be complete
  task automatic read_words(string path, ref logic [63:0] memory [MAX_SWEEPS * SWEEP], output int count);
    int file;
    logic [63:0] value;
    count = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "unpack_tb: cannot open %s", path);
    end
    while ($fscanf(file, "%h", value) == 1) begin
      if (count == MAX_SWEEPS * SWEEP) begin
        $fatal(1, "unpack_tb: %s holds more than %0d words", path, MAX_SWEEPS * SWEEP);
      end
      memory[count] = value;
      count++;
    end
    $fclose(file);
  endtask

  task automatic read_schedule(string path);
    int file;
    int gap_value;
    int tag_value;
    string name;
    sweeps = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "unpack_tb: cannot open %s", path);
    end
    while ($fscanf(file, "%d %d %s", gap_value, tag_value, name) == 3) begin
      gap[sweeps] = gap_value;
      tag[sweeps] = tag_value;
      sweeps++;
    end
    $fclose(file);
  endtask

  initial begin
    int stimulus_words;
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "unpack_tb: +vectors=DIR is missing");
    end
    read_schedule({directory, "/unpack_schedule.txt"});
    read_words({directory, "/unpack_in.hex"}, stimulus, stimulus_words);
    read_words({directory, "/unpack_out.hex"}, expected, words);
    if (sweeps == 0 || stimulus_words != sweeps * SWEEP || words != sweeps * SWEEP) begin
      $fatal(1, "unpack_tb: %0d sweeps but %0d and %0d words", sweeps, stimulus_words, words);
    end

    // inputs change on the falling edge
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int s = 0; s < sweeps; s++) begin
      // idle cycles carry noise on everything but the valid
      repeat (gap[s]) begin
        @(negedge clk);
        pair_valid = 1'b0;
        pair_first = 1'($urandom);
        pair_last = 1'($urandom);
        pair_tag = 2'($urandom);
        z_re = W'($urandom);
        z_im = W'($urandom);
        y_re = W'($urandom);
        y_im = W'($urandom);
      end
      for (int k = 0; k < SWEEP; k++) begin
        @(negedge clk);
        pair_valid = 1'b1;
        pair_first = k == 0;
        pair_last = k == SWEEP - 1;
        pair_tag = 2'(tag[s]);
        z_re = field(stimulus[s * SWEEP + k], 0);
        z_im = field(stimulus[s * SWEEP + k], 1);
        y_re = field(stimulus[s * SWEEP + k], 2);
        y_im = field(stimulus[s * SWEEP + k], 3);
      end
    end
    @(negedge clk);
    pair_valid = 1'b0;
    pair_first = 1'b0;
    pair_last = 1'b0;
    z_re = 'x;
    z_im = 'x;
    y_re = 'x;
    y_im = 'x;

    // the clock must stop once the last bin has left
    repeat (LATENCY + 2) @(posedge clk);
    gated_edges = 0;
    repeat (100) @(posedge clk);
    if (gated_edges != 0) begin
      $error("unpack_tb: gated clock ran %0d edges while idle", gated_edges);
      errors++;
    end
    if (bin_valid) begin
      $error("unpack_tb: bin_valid stuck high after the last sweep");
      errors++;
    end
    if (checked != words) begin
      $error("unpack_tb: %0d of %0d bins came out", checked, words);
      errors++;
    end
    $display("unpack_tb: width %0d, %0d sweeps, %0d bins checked, %0d errors", W, sweeps, checked, errors);
    if (errors != 0) begin
      $fatal(1, "unpack_tb: FAIL");
    end
    $display("unpack_tb: PASS");
    $finish;
  end

  always @(posedge dut.gated_clk) begin
    gated_edges++;
  end

  // output checks
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && pair_valid && pair_first) begin
      first_in[first_seen] <= cycle;
    end
    if (rst_n && $isunknown({bin_valid, bin_first, bin_last, bin_tag})) begin
      $error("unpack_tb: unknown control output");
      errors++;
    end
    if (rst_n && bin_valid) begin
      int sweep;
      int k;
      sweep = checked / SWEEP;
      k = checked % SWEEP;
      if (checked >= words) begin
        $error("unpack_tb: bin after the last expected one");
        errors++;
      end else begin
        if ({a_re, a_im, b_re, b_im} !== {field(expected[checked], 0), field(expected[checked], 1),
                                           field(expected[checked], 2), field(expected[checked], 3)}) begin
          $error("unpack_tb: sweep %0d bin %0d: a %0d %0d b %0d %0d, model a %0d %0d b %0d %0d",
                 sweep, k, a_re, a_im, b_re, b_im,
                 field(expected[checked], 0), field(expected[checked], 1),
                 field(expected[checked], 2), field(expected[checked], 3));
          errors++;
        end
        if (bin_first !== (k == 0) || bin_last !== (k == SWEEP - 1) || bin_tag !== 2'(tag[sweep])) begin
          $error("unpack_tb: sweep %0d bin %0d: first %b last %b tag %0d", sweep, k, bin_first, bin_last, bin_tag);
          errors++;
        end
        if (k == 0 && cycle - first_in[sweep] != longint'(LATENCY)) begin
          $error("unpack_tb: sweep %0d latency %0d", sweep, cycle - first_in[sweep]);
          errors++;
        end
      end
      checked <= checked + 1;
    end
    if (rst_n && pair_valid && pair_first) begin
      first_seen <= first_seen + 1;
    end
  end

  initial begin
    #5ms;
    $fatal(1, "unpack_tb: time-out");
  end

endmodule
