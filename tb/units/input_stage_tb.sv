// Unit testbench of the input stage against the framing model.
module input_stage_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [13:0] in_sample_a = '0;
  logic [13:0] in_sample_b = '0;
  logic [15:0] in_phase = '0;
  logic [3:0]  in_delay = '0;
  logic        in_sweep_start = 1'b0;
  logic        enable = 1'b0;
  logic        sweep_retired = 1'b0;

  logic signed [13:0] sample_a;
  logic signed [13:0] sample_b;
  logic [15:0]        phase;
  logic [3:0]         delay;
  logic               frame_advance;
  logic               frame_first;
  logic [1:0]         frame_tag;
  logic               frame_active;
  logic               stopped;
  logic               early_start;

  input_stage dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_sample_a    (in_sample_a),
    .in_sample_b    (in_sample_b),
    .in_phase       (in_phase),
    .in_delay       (in_delay),
    .in_sweep_start (in_sweep_start),
    .enable         (enable),
    .sweep_retired  (sweep_retired),
    .sample_a       (sample_a),
    .sample_b       (sample_b),
    .phase          (phase),
    .delay          (delay),
    .frame_advance  (frame_advance),
    .frame_first    (frame_first),
    .frame_tag      (frame_tag),
    .frame_active   (frame_active),
    .stopped        (stopped),
    .early_start    (early_start)
  );

  always #5 clk = !clk;

  // one stimulus line: rst_n, start, enable, retired, a, b, phase, delay
  logic        next_rst_n;
  logic        next_start;
  logic        next_enable;
  logic        next_retired;
  logic [13:0] next_a;
  logic [13:0] next_b;
  logic [15:0] next_phase;
  logic [3:0]  next_delay;

  // one expected line, in the order of the outputs
  logic [13:0] expected_sample_a;
  logic [13:0] expected_sample_b;
  logic [15:0] expected_phase;
  logic [3:0]  expected_delay;
  logic        expected_advance;
  logic        expected_first;
  logic [1:0]  expected_tag;
  logic        expected_active;
  logic        expected_stopped;
  logic        expected_early;

  logic [54:0] seen;
  logic [54:0] wanted;

  string stimulus_path;
  string expected_path;
  int    stimulus_file;
  int    expected_file;
  int    fields;
  int    cycle;
  int    mismatches;
  int    frames;
  int    early_pulses;
  logic  done;

  task automatic compare_cycle();
    fields = $fscanf(expected_file, "%h %h %h %h %h %h %h %h %h %h\n", expected_sample_a, expected_sample_b,
                     expected_phase, expected_delay, expected_advance, expected_first, expected_tag,
                     expected_active, expected_stopped, expected_early);
    if (fields != 10) begin
      $fatal(1, "input_stage_tb: expected line %0d has %0d fields", cycle, fields);
    end
    seen = {sample_a, sample_b, phase, delay, frame_advance, frame_first, frame_tag, frame_active, stopped,
            early_start};
    wanted = {expected_sample_a, expected_sample_b, expected_phase, expected_delay, expected_advance,
              expected_first, expected_tag, expected_active, expected_stopped, expected_early};
    if (seen !== wanted) begin
      mismatches++;
      if (mismatches <= 20) begin
        $display("input_stage_tb: cycle %0d: advance %b first %b tag %b active %b stopped %b early %b", cycle,
                 frame_advance, frame_first, frame_tag, frame_active, stopped, early_start);
        $display("input_stage_tb: cycle %0d: expected %b first %b tag %b active %b stopped %b early %b", cycle,
                 expected_advance, expected_first, expected_tag, expected_active, expected_stopped,
                 expected_early);
        $display("input_stage_tb: cycle %0d: samples %h %h %h %h, expected %h %h %h %h", cycle, sample_a,
                 sample_b, phase, delay, expected_sample_a, expected_sample_b, expected_phase, expected_delay);
      end
    end
    frames += int'(frame_first);
    early_pulses += int'(early_start);
  endtask

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path)) begin
      $fatal(1, "input_stage_tb: +stimulus=FILE is missing");
    end
    if (!$value$plusargs("expected=%s", expected_path)) begin
      $fatal(1, "input_stage_tb: +expected=FILE is missing");
    end
    stimulus_file = $fopen(stimulus_path, "r");
    expected_file = $fopen(expected_path, "r");
    if (stimulus_file == 0 || expected_file == 0) begin
      $fatal(1, "input_stage_tb: cannot open %s or %s", stimulus_path, expected_path);
    end

    cycle = 0;
    mismatches = 0;
    frames = 0;
    early_pulses = 0;

    // cycle loop
    // A flag ends the loop because break inside it was miscompiled here.
    done = 1'b0;
    while (!done) begin
      @(posedge clk);
      #1;
      fields = $fscanf(stimulus_file, "%h %h %h %h %h %h %h %h\n", next_rst_n, next_start, next_enable,
                       next_retired, next_a, next_b, next_phase, next_delay);
      if (fields == -1) begin
        done = 1'b1;
      end else if (fields != 8) begin
        $fatal(1, "input_stage_tb: stimulus line %0d has %0d fields", cycle, fields);
      end else begin
        rst_n = next_rst_n;
        in_sweep_start = next_start;
        enable = next_enable;
        sweep_retired = next_retired;
        in_sample_a = next_a;
        in_sample_b = next_b;
        in_phase = next_phase;
        in_delay = next_delay;
        @(negedge clk);
        compare_cycle();
        cycle++;
      end
    end

    // summary
    if ($fscanf(expected_file, "%h", expected_sample_a) != -1) begin
      $fatal(1, "input_stage_tb: expected file is longer than the stimulus");
    end
    $display("input_stage_tb: %0d cycles, %0d frames, %0d early starts, %0d mismatching cycles", cycle, frames,
             early_pulses, mismatches);
    if (cycle == 0 || frames == 0) begin
      $fatal(1, "input_stage_tb: nothing was checked");
    end
    if (mismatches != 0) begin
      $fatal(1, "input_stage_tb: FAILED");
    end
    $display("input_stage_tb: PASSED");
    $finish;
  end

endmodule
