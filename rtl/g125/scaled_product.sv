// Rounded product of a signed value and an unsigned 17-bit coefficient with a
// 16-bit fraction, round((value * coefficient) / 2**16), in three stages.
// With EARLY_INPUTS clear the product keeps the respin's form: the first stage
// multiplies by the low and the high byte of the coefficient, the second adds
// the two products below and above the rounding point apart, and the third adds
// the carry and, when SATURATE is set, clamps the top. With it set, the value
// and the coefficient come one cycle early and are registered here: the value
// twice, once for each half of the rows, and the coefficient as its nine
// radix-4 Booth digits. The digits' rows and the rounding offset then go
// through three carry-save levels in the first stage and two in the second,
// which adds the two words that are left below and above the rounding point
// apart.
module scaled_product #(
  parameter int IN_WIDTH  = 17,
  parameter int OUT_WIDTH = 16,
  parameter bit SATURATE  = 1'b0,
  parameter bit EARLY_INPUTS = 1'b0
) (
  input  logic                        clk,
  input  logic signed [IN_WIDTH-1:0]  value,
  input  logic        [16:0]          coefficient,
  output logic signed [OUT_WIDTH-1:0] result
);

  localparam int UPPER_WIDTH = IN_WIDTH + 2;
  localparam logic signed [UPPER_WIDTH-1:0] RESULT_MAX = (1 <<< (OUT_WIDTH - 1)) - 1;
  localparam int DIGITS = 9;
  localparam int SUM_WIDTH = IN_WIDTH + 17;
  localparam int HIGH_WIDTH = SUM_WIDTH - 16;

  // Each Booth row is a digit's multiple of the value in IN_WIDTH + 1 bits with
  // its sign bit inverted, which adds 2**IN_WIDTH at the row's weight. The offset
  // takes that back for the nine rows (87,381 is 4**8 + 4**7 + .. + 1) and adds
  // the rounding half, modulo the sum's width.
  localparam logic [SUM_WIDTH-1:0] OFFSET = SUM_WIDTH'(32768) - (SUM_WIDTH'(87381) << IN_WIDTH);

  function automatic logic [SUM_WIDTH-1:0] sum3(input logic [SUM_WIDTH-1:0] a, input logic [SUM_WIDTH-1:0] b, input logic [SUM_WIDTH-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [SUM_WIDTH-1:0] carry3(input logic [SUM_WIDTH-1:0] a, input logic [SUM_WIDTH-1:0] b, input logic [SUM_WIDTH-1:0] c);
    return (a & b | a & c | b & c) << 1;
  endfunction

  // Kogge-Stone sum, written out so that synthesis keeps its depth
  function automatic logic [HIGH_WIDTH-1:0] prefix_sum(input logic [HIGH_WIDTH-1:0] a, input logic [HIGH_WIDTH-1:0] b);
    logic [HIGH_WIDTH-1:0] generated;
    logic [HIGH_WIDTH-1:0] propagated;
    generated = a & b;
    propagated = a ^ b;
    for (int span = 1; span < HIGH_WIDTH; span = 2 * span) begin
      for (int i = HIGH_WIDTH - 1; i >= span; i--) begin
        generated[i] = generated[i] | propagated[i] & generated[i-span];
        propagated[i] = propagated[i] & propagated[i-span];
      end
    end
    return a ^ b ^ {generated[HIGH_WIDTH-2:0], 1'b0};
  endfunction

  logic signed [UPPER_WIDTH-1:0] total;

  generate
    if (!EARLY_INPUTS) begin : g_bytes
      logic signed [IN_WIDTH+7:0]    low_product;
      logic signed [IN_WIDTH+8:0]    high_product;
      logic signed [IN_WIDTH-1:0]    low_q;
      logic signed [IN_WIDTH+8:0]    high_q;
      logic        [9:0]             lower_sum;
      logic signed [UPPER_WIDTH-1:0] upper_sum;
      logic        [1:0]             carry_q;
      logic signed [UPPER_WIDTH-1:0] upper_q;

      // byte products
      assign low_product = value * $signed({1'b0, coefficient[7:0]});
      assign high_product = value * $signed({1'b0, coefficient[16:8]});

      // The low 8 bits of the low product never reach the rounding point, so
      // only its upper bits are kept.
      always_ff @(posedge clk) begin
        low_q <= low_product[IN_WIDTH+7:8];
        high_q <= high_product;
      end

      // split sum with half an LSB at bit 7
      assign lower_sum = {2'b00, low_q[7:0]} + {2'b00, high_q[7:0]} + 10'd128;
      assign upper_sum = UPPER_WIDTH'($signed(low_q[IN_WIDTH-1:8])) + UPPER_WIDTH'($signed(high_q[IN_WIDTH+8:8]));

      always_ff @(posedge clk) begin
        carry_q <= lower_sum[9:8];
        upper_q <= upper_sum;
      end

      assign total = upper_q + UPPER_WIDTH'(carry_q);

    end else begin : g_booth
      logic [18:0]           extended;
      logic [IN_WIDTH-1:0]   value_low;
      logic [IN_WIDTH-1:0]   value_high;
      logic [DIGITS-1:0]     one;
      logic [DIGITS-1:0]     two;
      logic [DIGITS-1:0]     negative;
      logic [SUM_WIDTH-1:0]  row [DIGITS+1];
      logic [SUM_WIDTH-1:0]  level1 [7];
      logic [SUM_WIDTH-1:0]  level2 [5];
      logic [SUM_WIDTH-1:0]  level3 [4];
      logic [SUM_WIDTH-1:0]  saved_word [4];
      logic [SUM_WIDTH-1:0]  level4_sum;
      logic [SUM_WIDTH-1:0]  level4_carry;
      logic [SUM_WIDTH-1:0]  sum_word;
      logic [SUM_WIDTH-1:0]  carry_word;
      logic [8:0]            lower_low;
      logic [8:0]            lower_high;
      logic                  low_carry_q;
      logic                  generate_q;
      logic                  propagate_q;
      logic [HIGH_WIDTH-1:0] upper_q;
      logic [HIGH_WIDTH-1:0] upper_total;

      // Booth digits, -2 c[2i+1] + c[2i] + c[2i-1]. Digit 8 is never negative,
      // since c[17] is zero.
      assign extended = {1'b0, coefficient, 1'b0};

      always_ff @(posedge clk) begin
        value_low <= value;
        value_high <= value;
        for (int i = 0; i < DIGITS; i++) begin
          one[i] <= extended[2*i+1] ^ extended[2*i];
          two[i] <= extended[2*i+2] ? !extended[2*i+1] && !extended[2*i] : extended[2*i+1] && extended[2*i];
          negative[i] <= extended[2*i+2];
        end
      end

      // A negative digit takes the complement of its multiple, and the one that
      // completes the negation goes into the free bit 2i of the next row.
      for (genvar i = 0; i < DIGITS; i++) begin : g_rows
        logic [IN_WIDTH-1:0]  operand;
        logic [IN_WIDTH:0]    multiple;
        logic [IN_WIDTH:0]    bits;
        logic [SUM_WIDTH-1:0] shifted;

        assign operand = i < DIGITS / 2 ? value_low : value_high;
        assign multiple = ({(IN_WIDTH + 1){one[i]}} & {operand[IN_WIDTH-1], operand})
                        | ({(IN_WIDTH + 1){two[i]}} & {operand, 1'b0});
        assign bits = multiple ^ {(IN_WIDTH + 1){negative[i]}};
        assign shifted = SUM_WIDTH'({~bits[IN_WIDTH], bits[IN_WIDTH-1:0]}) << (2 * i);
        if (i == 0) begin : g_first
          assign row[i] = shifted;
        end else begin : g_next
          assign row[i] = shifted | (SUM_WIDTH'(negative[i-1]) << (2 * i - 2));
        end
      end
      assign row[DIGITS] = OFFSET;

      // carry-save levels 1 to 3, ten rows to four words
      for (genvar g = 0; g < 3; g++) begin : g_level1
        assign level1[2*g] = sum3(row[3*g], row[3*g+1], row[3*g+2]);
        assign level1[2*g+1] = carry3(row[3*g], row[3*g+1], row[3*g+2]);
      end
      assign level1[6] = row[9];

      for (genvar g = 0; g < 2; g++) begin : g_level2
        assign level2[2*g] = sum3(level1[3*g], level1[3*g+1], level1[3*g+2]);
        assign level2[2*g+1] = carry3(level1[3*g], level1[3*g+1], level1[3*g+2]);
      end
      assign level2[4] = level1[6];

      assign level3[0] = sum3(level2[0], level2[1], level2[2]);
      assign level3[1] = carry3(level2[0], level2[1], level2[2]);
      assign level3[2] = level2[3];
      assign level3[3] = level2[4];

      always_ff @(posedge clk) begin
        saved_word <= level3;
      end

      // carry-save levels 4 and 5
      assign level4_sum = sum3(saved_word[0], saved_word[1], saved_word[2]);
      assign level4_carry = carry3(saved_word[0], saved_word[1], saved_word[2]);
      assign sum_word = sum3(level4_sum, level4_carry, saved_word[3]);
      assign carry_word = carry3(level4_sum, level4_carry, saved_word[3]);

      // The carry at the rounding point is left as the carry of the lower byte
      // and the generate and propagate of the upper byte, joined in the third
      // stage.
      assign lower_low = {1'b0, sum_word[7:0]} + {1'b0, carry_word[7:0]};
      assign lower_high = {1'b0, sum_word[15:8]} + {1'b0, carry_word[15:8]};

      always_ff @(posedge clk) begin
        low_carry_q <= lower_low[8];
        generate_q <= lower_high[8];
        propagate_q <= &(sum_word[15:8] ^ carry_word[15:8]);
        upper_q <= prefix_sum(sum_word[SUM_WIDTH-1:16], carry_word[SUM_WIDTH-1:16]);
      end

      // The upper bits are exact modulo 2**HIGH_WIDTH, and every rounded
      // product fits in HIGH_WIDTH signed bits.
      assign upper_total = upper_q + HIGH_WIDTH'(generate_q || propagate_q && low_carry_q);
      assign total = UPPER_WIDTH'($signed(upper_total));
    end
  endgenerate

  // carry and limit
  generate
    if (SATURATE) begin : g_saturate
      always_ff @(posedge clk) begin
        if (total > RESULT_MAX) begin
          result <= RESULT_MAX[OUT_WIDTH-1:0];
        end else begin
          result <= total[OUT_WIDTH-1:0];
        end
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        result <= total[OUT_WIDTH-1:0];
      end
    end
  endgenerate

endmodule
