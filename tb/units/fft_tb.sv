// Unit testbench of fft2048 and reorder against the model, from the files of fft_cases.py.
`timescale 1ns / 1ps

module fft_tb;

  parameter int SAMPLE_WIDTH = 16;

  localparam int WIDTH = SAMPLE_WIDTH;
  // FFT latency beyond the frame, and the frame position of the first pair
  localparam int LATENCY = 26;
  localparam int PAIR_START = LATENCY + 3;
  localparam real SAMPLE_HALF_PERIOD = 4.545;
  localparam real FABRIC_HALF_PERIOD = 10.0;

  logic                    clk;
  logic                    hclk;
  logic                    rst_n;
  logic                    advance;
  logic                    first;
  logic [1:0]              tag;
  logic signed [WIDTH-1:0] re;
  logic signed [WIDTH-1:0] im;
  logic                    tw_read;
  logic                    tw_write;
  logic [8:0]              tw_addr;
  logic [31:0]             tw_wdata;
  logic [31:0]             tw_rdata;
  logic                    fft_valid;
  logic                    fft_first;
  logic [1:0]              fft_tag;
  logic signed [WIDTH-1:0] fft_re;
  logic signed [WIDTH-1:0] fft_im;
  logic                    pair_valid;
  logic                    pair_first;
  logic                    pair_last;
  logic [1:0]              pair_tag;
  logic signed [WIDTH-1:0] z_re;
  logic signed [WIDTH-1:0] z_im;
  logic signed [WIDTH-1:0] y_re;
  logic signed [WIDTH-1:0] y_im;

  logic [31:0] table_words [512];
  string       cases;
  int          stimulus_file;
  int          expected_file;
  int          bins_file;
  logic [31:0] bin_words [2048];
  int          bin_position;
  int          output_frames;
  int          bins_checked;
  int          errors;
  int          pairs;
  int          cycles;
  int          stream_index;
  int          streams;
  logic        previous_valid;
  int          lower_reads;
  int          upper_reads;
  int          position;
  int          frames_since_reset;
  int          early_writes;

  fft2048 #(
    .SAMPLE_WIDTH (SAMPLE_WIDTH)
  ) u_fft (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .advance   (advance),
    .first     (first),
    .tag       (tag),
    .re        (re),
    .im        (im),
    .hclk      (hclk),
    .tw_read   (tw_read),
    .tw_write  (tw_write),
    .tw_addr   (tw_addr),
    .tw_wdata  (tw_wdata),
    .tw_rdata  (tw_rdata),
    .out_valid (fft_valid),
    .out_first (fft_first),
    .out_tag   (fft_tag),
    .out_re    (fft_re),
    .out_im    (fft_im)
  );

  reorder #(
    .SAMPLE_WIDTH (SAMPLE_WIDTH)
  ) u_reorder (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .advance    (advance),
    .fft_valid  (fft_valid),
    .fft_first  (fft_first),
    .fft_tag    (fft_tag),
    .fft_re     (fft_re),
    .fft_im     (fft_im),
    .pair_valid (pair_valid),
    .pair_first (pair_first),
    .pair_last  (pair_last),
    .pair_tag   (pair_tag),
    .z_re       (z_re),
    .z_im       (z_im),
    .y_re       (y_re),
    .y_im       (y_im)
  );

  initial begin
    clk = 1'b0;
    forever #(SAMPLE_HALF_PERIOD) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    forever #(FABRIC_HALF_PERIOD) hclk = ~hclk;
  end

  // Reads of the reorder banks: 1,024 of the lower half and 1,023 of the upper half a sweep
  always @(posedge u_reorder.gated_clk) begin
    lower_reads <= lower_reads + int'(u_reorder.bank_read[0]) + int'(u_reorder.bank_read[1]);
    upper_reads <= upper_reads + int'(u_reorder.bank_read[2]) + int'(u_reorder.bank_read[3]);
  end

  // The output frame that begins after a reset belongs to no sweep and is never written
  always @(posedge u_reorder.gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_since_reset <= 0;
    end else begin
      if (frames_since_reset < 2 && u_reorder.bank_write != 4'b0000) begin
        early_writes <= early_writes + 1;
      end
      if (fft_first) begin
        frames_since_reset <= frames_since_reset + 1;
      end
    end
  end

  // Each FFT output that the reorder takes, from the first valid output frame on
  task automatic check_bin();
    if (fft_first && fft_valid) begin
      for (int i = 0; i < 2048; i++) begin
        if ($fscanf(bins_file, "%h\n", bin_words[i]) != 1) begin
          $error("output frame %0d beyond the expected bins", output_frames);
          errors++;
          break;
        end
      end
      bin_position = 0;
      output_frames++;
    end else if (fft_first) begin
      bin_position = -1;
    end
    if (fft_valid && bin_position >= 0 && bin_position < 2048) begin
      if ({16'(fft_re), 16'(fft_im)} !== bin_words[bin_position]) begin
        if (errors < 20) begin
          $error("output frame %0d, position %0d: got %h, expected %h", output_frames - 1, bin_position,
                 {16'(fft_re), 16'(fft_im)}, bin_words[bin_position]);
        end
        errors++;
      end
      bins_checked++;
      bin_position++;
    end
  endtask

  // A sweep's pairs are 1,024 cycles in a row, every one of them a step
  task automatic check_pair();
    logic [67:0] line;
    if (!advance) begin
      $error("pair %0d in a cycle without advance", pairs);
      errors++;
    end
    if (pair_first && position != PAIR_START) begin
      $error("pair_first at frame position %0d", position);
      errors++;
    end
    if (pair_first) begin
      if (stream_index != 0) begin
        $error("pair_first after %0d pairs of a stream", stream_index);
        errors++;
      end
    end else if (!previous_valid || stream_index == 0) begin
      $error("pair %0d does not continue a stream", pairs);
      errors++;
    end
    if ($fscanf(expected_file, "%h\n", line) != 1) begin
      $error("pair %0d beyond the expected pairs", pairs);
      errors++;
    end else if ({pair_first, pair_last, pair_tag, 16'(z_re), 16'(z_im), 16'(y_re), 16'(y_im)} !== line) begin
      if (errors < 20) begin
        $error("pair %0d (k = %0d): got %h, expected %h", pairs, stream_index,
               {pair_first, pair_last, pair_tag, 16'(z_re), 16'(z_im), 16'(y_re), 16'(y_im)}, line);
      end
      errors++;
    end
    pairs++;
    stream_index = pair_last ? 0 : stream_index + 1;
    if (pair_last) begin
      streams++;
    end
  endtask

  initial begin
    logic [39:0] stimulus;
    logic [31:0] expected_word;
    int          expected_pairs;
    logic [67:0] skipped;

    errors = 0;
    pairs = 0;
    cycles = 0;
    stream_index = 0;
    streams = 0;
    previous_valid = 1'b0;
    lower_reads = 0;
    upper_reads = 0;
    position = 0;
    early_writes = 0;
    bin_position = -1;
    output_frames = 0;
    bins_checked = 0;
    rst_n = 1'b1;
    advance = 1'b0;
    first = 1'b0;
    tag = 2'b00;
    re = '0;
    im = '0;
    tw_read = 1'b0;
    tw_write = 1'b0;
    tw_addr = '0;
    tw_wdata = '0;

    if (!$value$plusargs("cases=%s", cases)) begin
      $fatal(1, "no +cases=DIR");
    end
    $readmemh({cases, "/table.hex"}, table_words);
    stimulus_file = $fopen({cases, "/stimulus.hex"}, "r");
    expected_file = $fopen({cases, "/expected.hex"}, "r");
    bins_file = $fopen({cases, "/bins.hex"}, "r");
    if (stimulus_file == 0 || expected_file == 0 || bins_file == 0) begin
      $fatal(1, "cannot open the files in %s", cases);
    end

    // The reset needs an edge to act on the asynchronous resets
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Twiddle table load and read-back on port 0 while nothing advances
    for (int i = 0; i < 512; i++) begin
      @(negedge hclk);
      tw_write = 1'b1;
      tw_addr = 9'(i);
      tw_wdata = table_words[i];
    end
    @(negedge hclk);
    tw_write = 1'b0;
    for (int i = 0; i < 514; i++) begin
      if (i >= 2) begin
        expected_word = table_words[i - 2];
        if (tw_rdata !== expected_word) begin
          $error("table word %0d reads %h, expected %h", i - 2, tw_rdata, expected_word);
          errors++;
        end
      end
      tw_read = i < 512;
      tw_addr = 9'(i);
      @(negedge hclk);
    end
    tw_read = 1'b0;

    // One stimulus line a cycle, then the outputs of that cycle
    while ($fscanf(stimulus_file, "%h\n", stimulus) == 1) begin
      @(negedge clk);
      rst_n = ~stimulus[36];
      advance = stimulus[35];
      first = stimulus[34];
      tag = stimulus[33:32];
      re = WIDTH'(stimulus[31:16]);
      im = WIDTH'(stimulus[15:0]);
      cycles++;
      if (first) begin
        position = 0;
      end else if (advance) begin
        position++;
      end
      if (fft_first && position != LATENCY) begin
        $error("FFT output position 0 at frame position %0d", position);
        errors++;
      end
      if (rst_n && $isunknown({pair_valid, pair_first, pair_last, pair_tag, fft_valid, fft_first, fft_tag})) begin
        $error("unknown control output in cycle %0d", cycles);
        errors++;
      end
      if (!rst_n) begin
        bin_position = -1;
      end else if (advance) begin
        check_bin();
      end
      if (pair_valid) begin
        check_pair();
      end
      previous_valid = pair_valid;
    end

    @(negedge clk);
    advance = 1'b0;
    if (pair_valid) begin
      $error("pair_valid still high after the last cycle");
      errors++;
    end
    expected_pairs = pairs;
    while ($fscanf(expected_file, "%h\n", skipped) == 1) begin
      expected_pairs++;
    end
    if (expected_pairs != pairs) begin
      $error("%0d pairs seen, %0d expected", pairs, expected_pairs);
      errors++;
    end
    if ($fscanf(bins_file, "%h\n", expected_word) == 1) begin
      $error("expected bins left after %0d output frames", output_frames);
      errors++;
    end
    if (early_writes != 0) begin
      $error("%0d bank writes before the first sweep after a reset", early_writes);
      errors++;
    end
    if (lower_reads != 1024 * streams || upper_reads != 1023 * streams) begin
      $error("%0d lower and %0d upper bank reads for %0d sweeps", lower_reads, upper_reads, streams);
      errors++;
    end
    $display("fft_tb: width %0d, %0d cycles, %0d FFT output frames, %0d bins checked, %0d sweeps of pairs, %0d pairs checked, %0d errors",
             WIDTH, cycles, output_frames, bins_checked, streams, pairs, errors);
    if (errors != 0 || pairs == 0 || bins_checked == 0) begin
      $fatal(1, "fft_tb failed");
    end
    $finish;
  end

endmodule
