// Unit testbench of two ifft32 instances, as at the top, against the model.
`timescale 1ns / 1ps

module ifft32_tb;

  parameter int SAMPLE_WIDTH = 16;

  localparam int W = SAMPLE_WIDTH;
  localparam int SWEEP = 1024;
  localparam int MAX_SWEEPS = 16;
  localparam int LATENCY = 45;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                in_valid = 1'b0;
  logic                in_first = 1'b0;
  logic                in_last = 1'b0;
  logic [1:0]          in_tag = 2'b00;
  logic signed [W-1:0] a_in_re = '0;
  logic signed [W-1:0] a_in_im = '0;
  logic signed [W-1:0] b_in_re = '0;
  logic signed [W-1:0] b_in_im = '0;

  logic                valid [2];
  logic [4:0]          index [2];
  logic [4:0]          segment [2];
  logic                segment_last [2];
  logic                sweep_first [2];
  logic                sweep_last [2];
  logic [1:0]          tag_out [2];
  logic signed [W-1:0] out_re [2];
  logic signed [W-1:0] out_im [2];

  logic [63:0] stimulus [MAX_SWEEPS * SWEEP];
  logic [63:0] expected [MAX_SWEEPS * SWEEP];
  int          gap [MAX_SWEEPS];
  int          tag [MAX_SWEEPS];
  int          sweeps;
  int          words;
  int          checked;
  int          errors;
  int          run;
  longint      cycle;
  longint      first_in [MAX_SWEEPS];
  int          first_seen;
  int          gated_edges;
  string       directory;

  always #5 clk = ~clk;

  ifft32 #(
    .SAMPLE_WIDTH (W)
  ) u_ifft_a (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .in_valid         (in_valid),
    .in_first         (in_first),
    .in_last          (in_last),
    .in_tag           (in_tag),
    .in_re            (a_in_re),
    .in_im            (a_in_im),
    .out_valid        (valid[0]),
    .out_index        (index[0]),
    .out_segment      (segment[0]),
    .out_segment_last (segment_last[0]),
    .out_sweep_first  (sweep_first[0]),
    .out_sweep_last   (sweep_last[0]),
    .out_tag          (tag_out[0]),
    .out_re           (out_re[0]),
    .out_im           (out_im[0])
  );

  ifft32 #(
    .SAMPLE_WIDTH (W)
  ) u_ifft_b (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .in_valid         (in_valid),
    .in_first         (in_first),
    .in_last          (in_last),
    .in_tag           (in_tag),
    .in_re            (b_in_re),
    .in_im            (b_in_im),
    .out_valid        (valid[1]),
    .out_index        (index[1]),
    .out_segment      (segment[1]),
    .out_segment_last (segment_last[1]),
    .out_sweep_first  (sweep_first[1]),
    .out_sweep_last   (sweep_last[1]),
    .out_tag          (tag_out[1]),
    .out_re           (out_re[1]),
    .out_im           (out_im[1])
  );

  function automatic logic signed [W-1:0] field(logic [63:0] value, int place);
    return value[16 * place +: W];
  endfunction

  function automatic logic [4:0] bit_reverse(logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  // vector files, each of which must be complete
  task automatic read_words(string path, ref logic [63:0] memory [MAX_SWEEPS * SWEEP], output int count);
    int file;
    logic [63:0] value;
    count = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "ifft32_tb: cannot open %s", path);
    end
    while ($fscanf(file, "%h", value) == 1) begin
      if (count == MAX_SWEEPS * SWEEP) begin
        $fatal(1, "ifft32_tb: %s holds more than %0d words", path, MAX_SWEEPS * SWEEP);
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
      $fatal(1, "ifft32_tb: cannot open %s", path);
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
      $fatal(1, "ifft32_tb: +vectors=DIR is missing");
    end
    read_schedule({directory, "/ifft_schedule.txt"});
    read_words({directory, "/ifft_in.hex"}, stimulus, stimulus_words);
    read_words({directory, "/ifft_out.hex"}, expected, words);
    if (sweeps == 0 || stimulus_words != sweeps * SWEEP || words != sweeps * SWEEP) begin
      $fatal(1, "ifft32_tb: %0d sweeps but %0d and %0d words", sweeps, stimulus_words, words);
    end

    // inputs change on the falling edge
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int s = 0; s < sweeps; s++) begin
      // idle cycles carry noise on everything but the valid
      repeat (gap[s]) begin
        @(negedge clk);
        in_valid = 1'b0;
        in_first = 1'($urandom);
        in_last = 1'($urandom);
        in_tag = 2'($urandom);
        a_in_re = W'($urandom);
        a_in_im = W'($urandom);
        b_in_re = W'($urandom);
        b_in_im = W'($urandom);
      end
      for (int k = 0; k < SWEEP; k++) begin
        @(negedge clk);
        in_valid = 1'b1;
        in_first = k == 0;
        in_last = k == SWEEP - 1;
        in_tag = 2'(tag[s]);
        a_in_re = field(stimulus[s * SWEEP + k], 0);
        a_in_im = field(stimulus[s * SWEEP + k], 1);
        b_in_re = field(stimulus[s * SWEEP + k], 2);
        b_in_im = field(stimulus[s * SWEEP + k], 3);
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;
    a_in_re = 'x;
    a_in_im = 'x;
    b_in_re = 'x;
    b_in_im = 'x;

    // both clocks must stop once the last word has left
    repeat (LATENCY + 2) @(posedge clk);
    gated_edges = 0;
    repeat (100) @(posedge clk);
    if (gated_edges != 0) begin
      $error("ifft32_tb: gated clocks ran %0d edges while idle", gated_edges);
      errors++;
    end
    if (valid[0] || valid[1]) begin
      $error("ifft32_tb: out_valid stuck high after the last sweep");
      errors++;
    end
    if (checked != words) begin
      $error("ifft32_tb: %0d of %0d words came out", checked, words);
      errors++;
    end
    $display("ifft32_tb: width %0d, %0d sweeps, %0d words checked on each channel, %0d errors",
             W, sweeps, checked, errors);
    if (errors != 0) begin
      $fatal(1, "ifft32_tb: FAIL");
    end
    $display("ifft32_tb: PASS");
    $finish;
  end

  always @(posedge u_ifft_a.gated_clk) begin
    gated_edges++;
  end

  always @(posedge u_ifft_b.gated_clk) begin
    gated_edges++;
  end

  // output checks
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && in_valid && in_first) begin
      first_in[first_seen] <= cycle;
      first_seen <= first_seen + 1;
    end

    // both instances must stay in step
    if (rst_n && {valid[0], index[0], segment[0], segment_last[0], sweep_first[0], sweep_last[0], tag_out[0]}
                 !== {valid[1], index[1], segment[1], segment_last[1], sweep_first[1], sweep_last[1], tag_out[1]}) begin
      $error("ifft32_tb: control of u_ifft_a and u_ifft_b differs");
      errors++;
    end

    // control is never unknown after reset
    if (rst_n && $isunknown({valid[0], index[0], segment[0], segment_last[0], sweep_first[0], sweep_last[0], tag_out[0],
                             valid[1], index[1], segment[1], segment_last[1], sweep_first[1], sweep_last[1], tag_out[1]})) begin
      $error("ifft32_tb: unknown control output");
      errors++;
    end

    // the word flags stay low between sweeps
    if (rst_n && !valid[0] && (segment_last[0] || sweep_first[0] || sweep_last[0])) begin
      $error("ifft32_tb: word flags high while out_valid is low");
      errors++;
    end

    // out_valid falls only after the last word of a sweep
    if (rst_n && run != 0 && !valid[0]) begin
      $error("ifft32_tb: out_valid fell after %0d words of a sweep", run);
      errors++;
    end
    if (rst_n && valid[0]) begin
      run <= sweep_last[0] ? 0 : run + 1;
    end

    if (rst_n && valid[0]) begin
      int sweep;
      int word;
      int p;
      sweep = checked / SWEEP;
      word = checked % SWEEP;
      p = word % 32;
      if (checked >= words) begin
        $error("ifft32_tb: word after the last expected one");
        errors++;
      end else begin
        if ({out_re[0], out_im[0], out_re[1], out_im[1]}
            !== {field(expected[checked], 0), field(expected[checked], 1),
                 field(expected[checked], 2), field(expected[checked], 3)}) begin
          $error("ifft32_tb: sweep %0d segment %0d index %0d: a %0d %0d b %0d %0d, model a %0d %0d b %0d %0d",
                 sweep, word / 32, bit_reverse(5'(p)), out_re[0], out_im[0], out_re[1], out_im[1],
                 field(expected[checked], 0), field(expected[checked], 1),
                 field(expected[checked], 2), field(expected[checked], 3));
          errors++;
        end
        if (index[0] !== bit_reverse(5'(p)) || segment[0] !== 5'(word / 32)
            || segment_last[0] !== (p == 31) || sweep_first[0] !== (word == 0)
            || sweep_last[0] !== (word == SWEEP - 1) || tag_out[0] !== 2'(tag[sweep])) begin
          $error("ifft32_tb: sweep %0d word %0d: index %0d segment %0d last %b first %b sweep last %b tag %0d",
                 sweep, word, index[0], segment[0], segment_last[0], sweep_first[0], sweep_last[0], tag_out[0]);
          errors++;
        end
        if (word == 0 && cycle - first_in[sweep] != longint'(LATENCY)) begin
          $error("ifft32_tb: sweep %0d latency %0d", sweep, cycle - first_in[sweep]);
          errors++;
        end
      end
      checked <= checked + 1;
    end
  end

  initial begin
    #5ms;
    $fatal(1, "ifft32_tb: time-out");
  end

endmodule
