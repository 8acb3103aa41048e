// Segment powers and cross-power, accumulated onto the kept part of the stored averages.
// Each quantity takes two squares or products, as carry-save pairs from the first stage, adds them
// in the second and shifts the sum left by 8 - k in the third, so the accumulators end each segment
// on the new average S - round(S / 2**k) + P * 2**(8 - k) once the kept part S - round(S / 2**k)
// has been added in at its slot within the segment.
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
  input  logic signed [SAMPLE_WIDTH-1:0] square_sample [4],
  input  logic signed [SAMPLE_WIDTH-1:0] cross_sample [4],
  input  logic [LOW_WIDTH-1:0]           kept_low,
  input  logic [HIGH_WIDTH-1:0]          kept_high,
  output logic [LOW_WIDTH-1:0]           low_a,
  output logic [LOW_WIDTH-1:0]           low_b,
  output logic signed [STATE_WIDTH-1:0]  average [4]
);

  localparam int PAIR_WIDTH = 2 * SAMPLE_WIDTH + 1;

  // Samples in the order {a_re, a_im, b_re, b_im}. The squares and the cross products read their
  // own copies of the input registers, which halves the load on each.
  logic [PAIR_WIDTH-1:0] sum_row [8];
  logic [PAIR_WIDTH-1:1] carry_row [8];

  for (genvar i = 0; i < 4; i++) begin : square
    estimator_square #(
      .WIDTH(SAMPLE_WIDTH),
      .SUM_WIDTH(PAIR_WIDTH)
    ) u_square (
      .clk,
      .x(square_sample[i]),
      .sum_row(sum_row[i]),
      .carry_row(carry_row[i])
    );
  end

  // Re C_ab = a_re b_re + a_im b_im recodes a into digits and Im C_ab = a_im b_re - a_re b_im
  // recodes b, so that every sample is recoded in one product and selected in the other
  logic signed [SAMPLE_WIDTH-1:0] cross_x [4];
  logic signed [SAMPLE_WIDTH-1:0] cross_y [4];

  assign cross_x = '{cross_sample[2], cross_sample[3], cross_sample[1], cross_sample[0]};
  assign cross_y = '{cross_sample[0], cross_sample[1], cross_sample[2], cross_sample[3]};

  for (genvar i = 0; i < 4; i++) begin : cross_term
    estimator_product #(
      .WIDTH(SAMPLE_WIDTH),
      .SUM_WIDTH(PAIR_WIDTH),
      .NEGATE(i == 3)
    ) u_product (
      .clk,
      .x(cross_x[i]),
      .y(cross_y[i]),
      .sum_row(sum_row[4+i]),
      .carry_row(carry_row[4+i])
    );
  end

  // Word flags and shift, delayed to the third stage
  logic [3:2] valid_stage;
  logic [3:2] first_stage;
  logic [3:2] last_stage;
  logic [3:2] kept_stage;
  logic [1:0] kept_select_stage [3:2];
  logic [3:0] shift_stage [3:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[2], word_valid};
    end
  end

  always_ff @(posedge clk) begin
    first_stage <= {first_stage[2], word_first};
    last_stage <= {last_stage[2], word_last};
    kept_stage <= {kept_stage[2], kept_valid};
    kept_select_stage[2] <= kept_select;
    kept_select_stage[3] <= kept_select_stage[2];
    shift_stage[2] <= product_shift;
    shift_stage[3] <= shift_stage[2];
  end

  // Accumulators: P_aa, P_bb, Re C_ab, Im C_ab
  logic [LOW_WIDTH-1:0] low_sum [4];

  for (genvar q = 0; q < 4; q++) begin : quantity
    estimator_accumulator #(
      .PAIR_WIDTH(PAIR_WIDTH),
      .SHIFT_MAX(8),
      .STATE_WIDTH(STATE_WIDTH),
      .LOW_WIDTH(LOW_WIDTH)
    ) u_accumulator (
      .clk,
      .rst_n,
      .sum_1(sum_row[2*q]),
      .carry_1(carry_row[2*q]),
      .sum_2(sum_row[2*q+1]),
      .carry_2(carry_row[2*q+1]),
      .shift(shift_stage[3]),
      .word_first(first_stage[3]),
      .word_last(valid_stage[3] && last_stage[3]),
      .kept_valid(kept_stage[3] && kept_select_stage[3] == 2'(q)),
      .kept_low,
      .kept_high,
      .low_sum(low_sum[q]),
      .average(average[q])
    );
  end

  assign low_a = low_sum[0];
  assign low_b = low_sum[1];

endmodule
