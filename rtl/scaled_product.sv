// Rounded product of a signed value and an unsigned 17-bit coefficient with a
// 16-bit fraction, round((value * coefficient) / 2**16), in three stages. The
// first stage multiplies by the low and the high byte of the coefficient, the
// second adds the two products below and above the rounding point apart, and
// the third adds the carry and, when SATURATE is set, clamps the top.
module scaled_product #(
  parameter int IN_WIDTH  = 17,
  parameter int OUT_WIDTH = 16,
  parameter bit SATURATE  = 1'b0
) (
  input  logic                        clk,
  input  logic signed [IN_WIDTH-1:0]  value,
  input  logic        [16:0]          coefficient,
  output logic signed [OUT_WIDTH-1:0] result
);

  localparam int UPPER_WIDTH = IN_WIDTH + 2;
  localparam logic signed [UPPER_WIDTH-1:0] RESULT_MAX = (1 <<< (OUT_WIDTH - 1)) - 1;

  logic signed [IN_WIDTH+7:0] low_product;
  logic signed [IN_WIDTH+8:0] high_product;
  logic signed [IN_WIDTH-1:0] low_q;
  logic signed [IN_WIDTH+8:0] high_q;
  logic        [9:0]          lower_sum;
  logic signed [UPPER_WIDTH-1:0] upper_sum;
  logic        [1:0]          carry_q;
  logic signed [UPPER_WIDTH-1:0] upper_q;
  logic signed [UPPER_WIDTH-1:0] total;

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

  // carry and limit
  assign total = upper_q + UPPER_WIDTH'(carry_q);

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
