// Testbench of the 125 MHz grade's W_8 multiplier against the respin's: both take the
// same word every step and their outputs must match in every step. Widths up to 10 run
// every pair of words at every frame position; wider ones run random and extreme words.
`timescale 1ns / 1ps

module grade_eighth_tb;

  parameter int SAMPLE_WIDTH = 16;
  parameter int LAG = 0;

  localparam int WIDTH = SAMPLE_WIDTH;
  localparam bit EXHAUSTIVE = WIDTH <= 10;
  localparam longint RANDOM_STEPS = 2000000;
  localparam int PRODUCT_STEPS = 3;
  localparam logic signed [WIDTH-1:0] LARGEST = {1'b0, {(WIDTH - 1){1'b1}}};
  localparam logic signed [WIDTH-1:0] SMALLEST = {1'b1, {(WIDTH - 1){1'b0}}};

  logic                    clk;
  logic                    rst_n;
  logic signed [WIDTH-1:0] x_re;
  logic signed [WIDTH-1:0] x_im;
  logic signed [WIDTH-1:0] grade_re;
  logic signed [WIDTH-1:0] grade_im;
  logic signed [WIDTH-1:0] frozen_re;
  logic signed [WIDTH-1:0] frozen_im;
  longint                  checked;
  longint                  errors;
  int                      seed;

  fft_multiplier_eighth #(
    .WIDTH (WIDTH),
    .LAG   (LAG)
  ) u_grade (
    .clk   (clk),
    .rst_n (rst_n),
    .x_re  (x_re),
    .x_im  (x_im),
    .y_re  (grade_re),
    .y_im  (grade_im)
  );

  fft_multiplier_eighth_frozen #(
    .WIDTH (WIDTH),
    .LAG   (LAG)
  ) u_frozen (
    .clk   (clk),
    .rst_n (rst_n),
    .x_re  (x_re),
    .x_im  (x_im),
    .y_re  (frozen_re),
    .y_im  (frozen_im)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // extreme words half of the time
  function automatic logic signed [WIDTH-1:0] part();
    logic signed [WIDTH-1:0] corners [9];
    corners = '{SMALLEST, SMALLEST + 1, SMALLEST + 2, -1, 0, 1, LARGEST - 2, LARGEST - 1, LARGEST};
    if ($urandom_range(1)) begin
      return corners[$urandom_range(8)];
    end
    return WIDTH'($urandom);
  endfunction

  // outputs compared one step after each edge, once the pipeline is full
  task automatic step(input logic signed [WIDTH-1:0] re, input logic signed [WIDTH-1:0] im);
    x_re = re;
    x_im = im;
    @(posedge clk);
    #1;
    if (checked >= 0) begin
      if (grade_re !== frozen_re || grade_im !== frozen_im) begin
        errors++;
        if (errors <= 10) begin
          $display("grade_eighth_tb: step %0d: grade %h %h, respin %h %h",
                   checked, grade_re, grade_im, frozen_re, frozen_im);
        end
      end
    end
    checked++;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    checked = -PRODUCT_STEPS;
    errors = 0;
    rst_n = 1'b0;
    x_re = '0;
    x_im = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // every pair for eight steps, so at each frame position
    if (EXHAUSTIVE) begin
      for (longint pair = 0; pair < (64'd1 << (2 * WIDTH)); pair++) begin
        repeat (8) begin
          step(WIDTH'(pair >> WIDTH), WIDTH'(pair));
        end
      end
    end
    for (longint n = 0; n < RANDOM_STEPS; n++) begin
      step(part(), part());
    end
    repeat (PRODUCT_STEPS) begin
      step('0, '0);
    end

    $display("grade_eighth_tb: width %0d, lag %0d, %0s, %0d steps compared, %0d differ",
             WIDTH, LAG, EXHAUSTIVE ? "every pair and random" : "random", checked, errors);
    if (errors != 0) begin
      $fatal(1, "grade_eighth_tb: FAIL");
    end
    $display("grade_eighth_tb: PASS");
    $finish;
  end

endmodule
