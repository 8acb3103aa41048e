// Testbench of the 125 MHz grade's scaled_product against the respin's: both take the
// same value and coefficient every step and their results must match in every step.
// Values up to 9 bits run with every coefficient; wider ones run every value with the
// unpack window's and the inverse FFT's coefficients and extremes, then random pairs.
// The bench registers both inputs once, as unpack does; with EARLY_INPUTS set the
// grade's module takes them ahead of that register.
`timescale 1ns / 1ps

module grade_scaled_product_tb;

  parameter int IN_WIDTH = 17;
  parameter int OUT_WIDTH = 16;
  parameter bit SATURATE = 1'b0;
  parameter bit EARLY_INPUTS = 1'b0;

  localparam bit EXHAUSTIVE = IN_WIDTH <= 9;
  localparam longint RANDOM_STEPS = 4000000;
  localparam int PRODUCT_STEPS = 4;
  localparam int COEFFICIENTS = 32;
  // Hann window of the unpack stage, 46,341 and 65,536 of the inverse FFT's twiddle 8 with
  // their byte mixes, and extremes
  localparam logic [16:0] LISTED [COEFFICIENTS] = '{
    17'd0, 17'd315, 17'd1247, 17'd2761, 17'd4799, 17'd7282, 17'd10114, 17'd13188,
    17'd16384, 17'd19580, 17'd22654, 17'd25486, 17'd27969, 17'd30007, 17'd31521, 17'd32453,
    17'd32768, 17'd46341, 17'd65536, 17'd65541, 17'd46336, 17'd1, 17'd255, 17'd256,
    17'd257, 17'd32767, 17'd65535, 17'd65280, 17'd131071, 17'd131072 - 17'd256, 17'd98304, 17'd43690
  };

  logic                        clk;
  logic signed [IN_WIDTH-1:0]  value;
  logic        [16:0]          coefficient;
  logic signed [IN_WIDTH-1:0]  value_q;
  logic        [16:0]          coefficient_q;
  logic signed [OUT_WIDTH-1:0] grade_result;
  logic signed [OUT_WIDTH-1:0] frozen_result;
  longint                      checked;
  longint                      errors;
  int                          seed;

  always_ff @(posedge clk) begin
    value_q <= value;
    coefficient_q <= coefficient;
  end

  scaled_product #(
    .IN_WIDTH     (IN_WIDTH),
    .OUT_WIDTH    (OUT_WIDTH),
    .SATURATE     (SATURATE),
    .EARLY_INPUTS (EARLY_INPUTS)
  ) u_grade (
    .clk         (clk),
    .value       (EARLY_INPUTS ? value : value_q),
    .coefficient (EARLY_INPUTS ? coefficient : coefficient_q),
    .result      (grade_result)
  );

  scaled_product_frozen #(
    .IN_WIDTH  (IN_WIDTH),
    .OUT_WIDTH (OUT_WIDTH),
    .SATURATE  (SATURATE)
  ) u_frozen (
    .clk         (clk),
    .value       (value_q),
    .coefficient (coefficient_q),
    .result      (frozen_result)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // extreme values half of the time
  function automatic logic signed [IN_WIDTH-1:0] random_value();
    logic signed [IN_WIDTH-1:0] smallest;
    smallest = {1'b1, {(IN_WIDTH - 1){1'b0}}};
    case ($urandom_range(7))
      0: return smallest;
      1: return smallest + 1;
      2: return ~smallest;
      3: return -1;
      default: return IN_WIDTH'($urandom);
    endcase
  endfunction

  task automatic step(input logic signed [IN_WIDTH-1:0] next_value, input logic [16:0] next_coefficient);
    value = next_value;
    coefficient = next_coefficient;
    @(posedge clk);
    #1;
    if (checked >= 0) begin
      if (grade_result !== frozen_result) begin
        errors++;
        if (errors <= 10) begin
          $display("grade_scaled_product_tb: step %0d: grade %h, respin %h", checked, grade_result, frozen_result);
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

    if (EXHAUSTIVE) begin
      for (longint pair = 0; pair < (64'd1 << (IN_WIDTH + 17)); pair++) begin
        step(IN_WIDTH'(pair >> 17), 17'(pair));
      end
    end else begin
      for (int c = 0; c < COEFFICIENTS; c++) begin
        for (longint v = 0; v < (64'd1 << IN_WIDTH); v++) begin
          step(IN_WIDTH'(v), LISTED[c]);
        end
      end
    end
    for (longint n = 0; n < RANDOM_STEPS; n++) begin
      step(random_value(), $urandom_range(3) == 0 ? LISTED[$urandom_range(COEFFICIENTS - 1)] : 17'($urandom));
    end
    repeat (PRODUCT_STEPS) begin
      step('0, '0);
    end

    $display("grade_scaled_product_tb: %0d to %0d bits%0s%0s, %0s, %0d steps compared, %0d differ",
             IN_WIDTH, OUT_WIDTH, SATURATE ? " saturated" : "", EARLY_INPUTS ? ", early inputs" : "",
             EXHAUSTIVE ? "every value and coefficient" : "every value with listed coefficients",
             checked, errors);
    if (errors != 0) begin
      $fatal(1, "grade_scaled_product_tb: FAIL");
    end
    $display("grade_scaled_product_tb: PASS");
    $finish;
  end

endmodule
