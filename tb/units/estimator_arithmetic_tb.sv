// Arithmetic bench of the estimator's carry-save squares and products and of its pool multiplier.
`timescale 1ns/1ps

module estimator_arithmetic_tb;

  parameter int SAMPLE_WIDTH = 16;

  localparam int SUM_WIDTH = 2 * SAMPLE_WIDTH + 1;
  localparam int RANDOM_WORDS = 200000;
  localparam int RANDOM_PRODUCTS = 200000;
  localparam int LATENCY = 3;

  logic clk = 1'b0;

  // Devices: a square, a product and its negative, and the pool multiplier
  logic signed [SAMPLE_WIDTH-1:0] x;
  logic signed [SAMPLE_WIDTH-1:0] y;
  logic [SUM_WIDTH-1:0]           sum_row [3];
  logic [SUM_WIDTH-1:1]           carry_row [3];
  logic signed [16:0]             a;
  logic signed [16:0]             b;
  logic [23:0]                    addend;
  logic signed [33:0]             product;

  estimator_square #(
    .WIDTH(SAMPLE_WIDTH),
    .SUM_WIDTH(SUM_WIDTH)
  ) u_square (
    .clk,
    .x,
    .sum_row(sum_row[0]),
    .carry_row(carry_row[0])
  );

  for (genvar i = 0; i < 2; i++) begin : sign
    estimator_product #(
      .WIDTH(SAMPLE_WIDTH),
      .SUM_WIDTH(SUM_WIDTH),
      .NEGATE(i == 1)
    ) u_product (
      .clk,
      .x,
      .y,
      .sum_row(sum_row[1+i]),
      .carry_row(carry_row[1+i])
    );
  end

  estimator_multiplier #(
    .A_WIDTH(17),
    .B_WIDTH(17),
    .ADDEND_WIDTH(24),
    .ADDEND_SHIFT(10)
  ) u_multiplier (
    .clk,
    .a,
    .b,
    .addend,
    .product
  );

  // Checks
  int checks = 0;
  int errors = 0;

  task automatic tick();
    #5 clk = 1'b1;
    #5 clk = 1'b0;
  endtask

  function automatic logic [SUM_WIDTH-1:0] pair_value(input int i);
    return sum_row[i] + {carry_row[i], 1'b0};
  endfunction

  task automatic check_pair(input int i, input logic signed [63:0] expected, input string name);
    checks++;
    if (pair_value(i) != SUM_WIDTH'(expected)) begin
      errors++;
      if (errors <= 10) begin
        $display("%s: x %0d y %0d gives %0d, expected %0d", name, x, y, $signed(pair_value(i)),
                 SUM_WIDTH'(expected));
      end
    end
  endtask

  task automatic check_word(input logic signed [SAMPLE_WIDTH-1:0] x_next,
                            input logic signed [SAMPLE_WIDTH-1:0] y_next);
    logic signed [63:0] square;
    logic signed [63:0] cross_product;

    x = x_next;
    y = y_next;
    tick();
    square = 64'(x_next) * 64'(x_next);
    cross_product = 64'(x_next) * 64'(y_next);
    check_pair(0, square, "square");
    check_pair(1, cross_product, "product");
    check_pair(2, -cross_product, "negated product");
  endtask

  function automatic logic signed [16:0] operand(input int pick);
    case (pick % 8)
      0: return -17'sd65536;
      1: return 17'sd65535;
      2: return -17'sd1;
      default: return 17'($urandom);
    endcase
  endfunction

  // Operands of the pool multiplier, LATENCY cycles deep
  logic signed [16:0] a_line [LATENCY];
  logic signed [16:0] b_line [LATENCY];
  logic [23:0]        addend_line [LATENCY];

  initial begin
    // every sample squared, with a random second operand
    for (int i = 0; i < (1 << SAMPLE_WIDTH); i++) begin
      check_word(SAMPLE_WIDTH'(i), SAMPLE_WIDTH'($urandom));
    end

    // the corners of both operands
    for (int i = -4; i < 4; i++) begin
      for (int j = -4; j < 4; j++) begin
        check_word(SAMPLE_WIDTH'(i), SAMPLE_WIDTH'(j));
        check_word(SAMPLE_WIDTH'(i + (1 << (SAMPLE_WIDTH - 1))), SAMPLE_WIDTH'(j));
        check_word(SAMPLE_WIDTH'(i), SAMPLE_WIDTH'(j + (1 << (SAMPLE_WIDTH - 1))));
        check_word(SAMPLE_WIDTH'(i + (1 << (SAMPLE_WIDTH - 1))),
                   SAMPLE_WIDTH'(j + (1 << (SAMPLE_WIDTH - 1))));
      end
    end

    for (int i = 0; i < RANDOM_WORDS; i++) begin
      check_word(SAMPLE_WIDTH'($urandom), SAMPLE_WIDTH'($urandom));
    end

    // pool multiplier: extreme and random operands, small addends of both signs and random ones
    for (int i = 0; i < RANDOM_PRODUCTS + LATENCY; i++) begin
      a = operand($urandom);
      b = operand($urandom);
      case ($urandom % 3)
        0: addend = 24'($urandom);
        1: addend = -24'($urandom % 128);
        default: addend = 24'($urandom % 128);
      endcase
      for (int k = LATENCY - 1; k > 0; k--) begin
        a_line[k] = a_line[k-1];
        b_line[k] = b_line[k-1];
        addend_line[k] = addend_line[k-1];
      end
      a_line[0] = a;
      b_line[0] = b;
      addend_line[0] = addend;
      tick();
      if (i >= LATENCY - 1) begin
        logic signed [63:0] expected;

        expected = 64'(a_line[LATENCY-1]) * 64'(b_line[LATENCY-1])
            + (64'(addend_line[LATENCY-1]) << 10);
        checks++;
        if (product != 34'(expected)) begin
          errors++;
          if (errors <= 10) begin
            $display("multiplier: %0d * %0d + %0d gives %0d", a_line[LATENCY-1], b_line[LATENCY-1],
                     addend_line[LATENCY-1], product);
          end
        end
      end
    end

    if (errors == 0) begin
      $display("PASS estimator arithmetic SAMPLE_WIDTH=%0d: %0d checks", SAMPLE_WIDTH, checks);
    end else begin
      $display("FAIL estimator arithmetic SAMPLE_WIDTH=%0d: %0d errors in %0d checks", SAMPLE_WIDTH, errors,
               checks);
    end
    $finish;
  end

endmodule
