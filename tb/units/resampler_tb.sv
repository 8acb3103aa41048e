// Unit testbench of the resampler against the bit-accurate model.
module resampler_tb #(
  parameter int SAMPLE_WIDTH = 16
);

  localparam int W = SAMPLE_WIDTH;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [13:0] sample_a = '0;
  logic [13:0] sample_b = '0;
  logic [15:0] phase = '0;
  logic [3:0]  delay = '0;
  logic        frame_advance = 1'b0;
  logic        frame_first = 1'b0;
  logic [1:0]  frame_tag = '0;

  logic                advance;
  logic                first;
  logic [1:0]          tag;
  logic signed [W-1:0] re;
  logic signed [W-1:0] im;

  resampler #(
    .SAMPLE_WIDTH (SAMPLE_WIDTH)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample_a      (sample_a),
    .sample_b      (sample_b),
    .phase         (phase),
    .delay         (delay),
    .frame_advance (frame_advance),
    .frame_first   (frame_first),
    .frame_tag     (frame_tag),
    .advance       (advance),
    .first         (first),
    .tag           (tag),
    .re            (re),
    .im            (im)
  );

  always #5 clk = !clk;

  // one stimulus line: rst_n, a, b, phase, delay, {advance, first, tag}
  logic        next_rst_n;
  logic [13:0] next_a;
  logic [13:0] next_b;
  logic [15:0] next_phase;
  logic [3:0]  next_delay;
  logic [3:0]  next_frame;

  // one expected line: data check, {advance, first, tag}, re, im
  logic         check_data;
  logic [3:0]   expected_frame;
  logic [15:0]  expected_re;
  logic [15:0]  expected_im;

  string stimulus_path;
  string expected_path;
  int    stimulus_file;
  int    expected_file;
  int    fields;
  int    cycle;
  int    checked;
  int    mismatches;
  int    at_limit;
  logic  done;

  task automatic compare_cycle();
    fields = $fscanf(expected_file, "%h %h %h %h\n", check_data, expected_frame, expected_re, expected_im);
    if (fields != 4) begin
      $fatal(1, "resampler_tb: expected line %0d has %0d fields", cycle, fields);
    end
    if ({advance, first, tag} !== expected_frame
        || (check_data && (re !== expected_re[W-1:0] || im !== expected_im[W-1:0]))) begin
      mismatches++;
      if (mismatches <= 20) begin
        $display("resampler_tb: W %0d cycle %0d: frame %b re %h im %h, expected frame %b re %h im %h (data %0d)",
                 W, cycle, {advance, first, tag}, re, im, expected_frame, expected_re[W-1:0],
                 expected_im[W-1:0], check_data);
      end
    end
    if (check_data) begin
      checked++;
      if (re == {1'b0, {(W - 1){1'b1}}} || re == {1'b1, {(W - 1){1'b0}}}) begin
        at_limit++;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path)) begin
      $fatal(1, "resampler_tb: +stimulus=FILE is missing");
    end
    if (!$value$plusargs("expected=%s", expected_path)) begin
      $fatal(1, "resampler_tb: +expected=FILE is missing");
    end
    stimulus_file = $fopen(stimulus_path, "r");
    expected_file = $fopen(expected_path, "r");
    if (stimulus_file == 0 || expected_file == 0) begin
      $fatal(1, "resampler_tb: cannot open %s or %s", stimulus_path, expected_path);
    end

    cycle = 0;
    checked = 0;
    mismatches = 0;
    at_limit = 0;

    // cycle loop
    // A flag ends the loop because break inside it was miscompiled here.
    done = 1'b0;
    while (!done) begin
      @(posedge clk);
      #1;
      fields = $fscanf(stimulus_file, "%h %h %h %h %h %h\n", next_rst_n, next_a, next_b, next_phase, next_delay,
                       next_frame);
      if (fields == -1) begin
        done = 1'b1;
      end else if (fields != 6) begin
        $fatal(1, "resampler_tb: stimulus line %0d has %0d fields", cycle, fields);
      end else begin
        rst_n = next_rst_n;
        sample_a = next_a;
        sample_b = next_b;
        phase = next_phase;
        delay = next_delay;
        {frame_advance, frame_first, frame_tag} = next_frame;
        @(negedge clk);
        compare_cycle();
        cycle++;
      end
    end

    // summary
    if ($fscanf(expected_file, "%h", check_data) != -1) begin
      $fatal(1, "resampler_tb: expected file is longer than the stimulus");
    end
    $display("resampler_tb: W %0d: %0d cycles, %0d outputs compared, %0d at a limit, %0d mismatching cycles", W,
             cycle, checked, at_limit, mismatches);
    if (checked == 0) begin
      $fatal(1, "resampler_tb: nothing was checked");
    end
    if (mismatches != 0) begin
      $fatal(1, "resampler_tb: FAILED");
    end
    $display("resampler_tb: W %0d: PASSED", W);
    $finish;
  end

endmodule
