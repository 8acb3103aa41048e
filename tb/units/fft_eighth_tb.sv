// Testbench of the W_8 multiplier alone: random and extreme words every step, checked
// against the vectors of fft_eighth_cases.py.
`timescale 1ns / 1ps

module fft_eighth_tb;

  parameter int SAMPLE_WIDTH = 16;

  localparam int WIDTH = SAMPLE_WIDTH;
  localparam int STEPS = 40000;
  localparam int PRODUCT_STEPS = 3;
  localparam real HALF_PERIOD = 4.545;

  logic                    clk;
  logic                    rst_n;
  logic signed [WIDTH-1:0] x_re;
  logic signed [WIDTH-1:0] x_im;
  logic signed [WIDTH-1:0] y_re;
  logic signed [WIDTH-1:0] y_im;

  logic [63:0] vectors [STEPS];
  string       cases;
  int          checked;
  int          errors;

  // The word in step k is at frame position k of the 8-point blocks
  fft_multiplier_eighth #(
    .WIDTH (WIDTH),
    .LAG   (0)
  ) u_multiplier (
    .clk   (clk),
    .rst_n (rst_n),
    .x_re  (x_re),
    .x_im  (x_im),
    .y_re  (y_re),
    .y_im  (y_im)
  );

  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = ~clk;
  end

  task automatic apply(int step);
    x_re = WIDTH'(vectors[step][63:48]);
    x_im = WIDTH'(vectors[step][47:32]);
  endtask

  task automatic check(int step);
    logic [15:0] expected_re;
    logic [15:0] expected_im;
    expected_re = vectors[step][31:16];
    expected_im = vectors[step][15:0];
    checked++;
    if (16'(y_re) !== expected_re || 16'(y_im) !== expected_im) begin
      errors++;
      if (errors <= 10) begin
        $display("fft_eighth_tb: step %0d (position %0d): got %04h %04h, expected %04h %04h",
                 step, step % 8, 16'(y_re), 16'(y_im), expected_re, expected_im);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      $fatal(1, "fft_eighth_tb: no +cases=DIR");
    end
    $readmemh({cases, "/vectors.hex"}, vectors);
    if ($isunknown(vectors[STEPS-1])) begin
      $fatal(1, "fft_eighth_tb: %s/vectors.hex holds fewer than %0d steps", cases, STEPS);
    end
    checked = 0;
    errors = 0;
    rst_n = 1'b0;
    apply(0);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Step k lies between the k-th and the (k + 1)-th edge after the release, and its
    // product is in the output registers three edges later
    for (int step = 0; step < STEPS + PRODUCT_STEPS - 1; step++) begin
      @(posedge clk);
      #1;
      if (step + 1 < STEPS) begin
        apply(step + 1);
      end
      if (step + 1 - PRODUCT_STEPS >= 0) begin
        check(step + 1 - PRODUCT_STEPS);
      end
    end

    $display("fft_eighth_tb: width %0d, %0d products checked, %0d errors", WIDTH, checked, errors);
    if (checked != STEPS) begin
      $fatal(1, "fft_eighth_tb: %0d products checked instead of %0d", checked, STEPS);
    end
    $finish;
  end

endmodule
