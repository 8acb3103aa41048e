// Segment powers and cross-power, accumulated onto the kept part of the stored averages.
// Four squares and four products a word are formed in three stages and already shifted left by 8 - k, so the
// accumulators end each segment on the new average S - round(S / 2**k) + P * 2**(8 - k) once
// the kept part S - round(S / 2**k) has been added in at its slot within the segment.
module estimator_powers #(
  parameter int SAMPLE_WIDTH = 16,
  parameter int STATE_WIDTH = 2 * SAMPLE_WIDTH + 14,
  parameter int LOW_WIDTH = (STATE_WIDTH + 1) / 2,
  parameter int HIGH_WIDTH = STATE_WIDTH - LOW_WIDTH
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           word_valid,
  input  logic                           word_first,
  input  logic                           word_last,
  input  logic                           kept_valid,
  input  logic [1:0]                     kept_select,
  input  logic [3:0]                     product_shift,
  input  logic signed [SAMPLE_WIDTH-1:0] a_re,
  input  logic signed [SAMPLE_WIDTH-1:0] a_im,
  input  logic signed [SAMPLE_WIDTH-1:0] b_re,
  input  logic signed [SAMPLE_WIDTH-1:0] b_im,
  input  logic [LOW_WIDTH-1:0]           kept_low,
  input  logic [HIGH_WIDTH-1:0]          kept_high,
  output logic [LOW_WIDTH-1:0]           low_a,
  output logic [LOW_WIDTH-1:0]           low_b,
  output logic signed [STATE_WIDTH-1:0]  average [4]
);

  localparam int PRODUCT_WIDTH = 2 * SAMPLE_WIDTH + 8;

  // Products: |a|^2, |b|^2 and a conj(b), two of each a word
  logic signed [SAMPLE_WIDTH-1:0]  sample [4];
  logic signed [SAMPLE_WIDTH-1:0]  cross_a [4];
  logic signed [SAMPLE_WIDTH-1:0]  cross_b [4];
  logic signed [PRODUCT_WIDTH-1:0] product [8];

  assign sample = '{a_re, a_im, b_re, b_im};
  assign cross_a = '{a_re, a_im, a_im, a_re};
  assign cross_b = '{b_re, b_im, b_re, b_im};

  for (genvar i = 0; i < 4; i++) begin : square
    estimator_square #(
      .WIDTH(SAMPLE_WIDTH),
      .SHIFT_MAX(8)
    ) u_square (
      .clk,
      .x(sample[i]),
      .shift(product_shift),
      .square(product[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : cross_term
    estimator_product #(
      .WIDTH(SAMPLE_WIDTH),
      .SHIFT_MAX(8)
    ) u_product (
      .clk,
      .x(cross_a[i]),
      .y(cross_b[i]),
      .shift(product_shift),
      .product(product[4+i])
    );
  end

  // Word flags, delayed to the lower (stage 4) and upper (stage 5) accumulator cycles
  logic [5:2] valid_stage;
  logic [5:2] first_stage;
  logic [5:2] last_stage;
  logic [5:2] kept_stage;
  logic [1:0] kept_select_stage [5:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[4:2], word_valid};
    end
  end

  always_ff @(posedge clk) begin
    first_stage <= {first_stage[4:2], word_first};
    last_stage <= {last_stage[4:2], word_last};
    kept_stage <= {kept_stage[4:2], kept_valid};
    kept_select_stage[2] <= kept_select;
    for (int i = 3; i <= 5; i++) begin
      kept_select_stage[i] <= kept_select_stage[i-1];
    end
  end

  // Accumulators: P_aa, P_bb, Re C_ab, Im C_ab
  logic [LOW_WIDTH-1:0] low_sum [4];

  for (genvar q = 0; q < 4; q++) begin : quantity
    estimator_accumulator #(
      .PRODUCT_WIDTH(PRODUCT_WIDTH),
      .STATE_WIDTH(STATE_WIDTH),
      .LOW_WIDTH(LOW_WIDTH),
      .SUBTRACT(q == 3)
    ) u_accumulator (
      .clk,
      .low_valid(valid_stage[4]),
      .low_first(first_stage[4]),
      .product_1(product[2*q]),
      .product_2(product[2*q+1]),
      .kept_low_valid(kept_stage[4] && kept_select_stage[4] == 2'(q)),
      .kept_low,
      .high_valid(valid_stage[5]),
      .high_first(first_stage[5]),
      .high_last(last_stage[5]),
      .kept_high_valid(kept_stage[5] && kept_select_stage[5] == 2'(q)),
      .kept_high,
      .low_sum(low_sum[q]),
      .average(average[q])
    );
  end

  assign low_a = low_sum[0];
  assign low_b = low_sum[1];

endmodule
