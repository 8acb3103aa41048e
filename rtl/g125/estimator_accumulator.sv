// Segment accumulator of one stored quantity, from the carry-save pairs of its two products.
// The second stage reduces the two pairs to one and adds its lower PAIR_LOW bits, and the third adds
// the upper bits with that carry and shifts the sum left. The running sum is split into a lower and
// an upper half: the lower half adds the shifted sum, the kept part of the old average and its own
// sum in the fourth stage, and the upper half follows a cycle later with the carries. The new average
// is taken in the upper cycle of the segment's last word. The word's flags and shift come with its
// third stage.
module estimator_accumulator #(
  parameter int PAIR_WIDTH = 33,
  parameter int SHIFT_MAX = 8,
  parameter int STATE_WIDTH = 46,
  parameter int LOW_WIDTH = 23,
  parameter int HIGH_WIDTH = STATE_WIDTH - LOW_WIDTH,
  parameter int PAIR_LOW = (PAIR_WIDTH + 1) / 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [PAIR_WIDTH-1:0]         sum_1,
  input  logic [PAIR_WIDTH-1:1]         carry_1,
  input  logic [PAIR_WIDTH-1:0]         sum_2,
  input  logic [PAIR_WIDTH-1:1]         carry_2,
  input  logic [3:0]                    shift,
  input  logic                          word_first,
  input  logic                          word_last,
  input  logic                          kept_valid,
  input  logic [LOW_WIDTH-1:0]          kept_low,
  input  logic [HIGH_WIDTH-1:0]         kept_high,
  output logic [LOW_WIDTH-1:0]          low_sum,
  output logic signed [STATE_WIDTH-1:0] average
);

  localparam int PRODUCT_WIDTH = PAIR_WIDTH + SHIFT_MAX;
  localparam int PART_WIDTH = PRODUCT_WIDTH - LOW_WIDTH;
  localparam int PAIR_HIGH = PAIR_WIDTH - PAIR_LOW;
  localparam int ADDER_WIDTH = PAIR_LOW > PAIR_HIGH ? PAIR_LOW : PAIR_HIGH;

  // Sum of two words and a carry in, as a Kogge-Stone prefix network written out in gates, so that
  // synthesis keeps its depth rather than trading the stage's spare time for a smaller carry chain
  function automatic logic [ADDER_WIDTH:0] prefix_sum(input logic [ADDER_WIDTH-1:0] x,
                                                      input logic [ADDER_WIDTH-1:0] y,
                                                      input logic carry_in);
    logic [ADDER_WIDTH-1:0] propagate;
    logic [ADDER_WIDTH-1:0] generated;
    logic [ADDER_WIDTH-1:0] propagated;
    logic [ADDER_WIDTH:0]   carry;

    propagate = x ^ y;
    generated = (x & y) | ({{(ADDER_WIDTH-1){1'b0}}, carry_in} & propagate);
    propagated = propagate;
    for (int distance = 1; distance < ADDER_WIDTH; distance *= 2) begin
      for (int i = ADDER_WIDTH - 1; i >= distance; i--) begin
        generated[i] = generated[i] | (propagated[i] & generated[i-distance]);
        propagated[i] = propagated[i] & propagated[i-distance];
      end
    end
    carry = {generated, carry_in};
    return {carry[ADDER_WIDTH], propagate ^ carry[ADDER_WIDTH-1:0]};
  endfunction

  // Stage 2: the two pairs to one, and its lower bits
  logic [PAIR_WIDTH-1:0] row [4];
  logic [PAIR_WIDTH-1:0] first_sum;
  logic [PAIR_WIDTH-1:0] first_majority;
  logic [PAIR_WIDTH-1:0] second_sum;
  logic [PAIR_WIDTH-1:0] second_majority;
  logic [PAIR_WIDTH-1:0] second_carry;
  logic [PAIR_LOW:0]     pair_low_total;
  logic [PAIR_LOW-1:0]   pair_low;
  logic                  pair_carry;
  logic [PAIR_WIDTH-1:PAIR_LOW] pair_high_sum;
  logic [PAIR_WIDTH-1:PAIR_LOW] pair_high_carry;

  assign row = '{sum_1, {carry_1, 1'b0}, sum_2, {carry_2, 1'b0}};
  assign first_sum = row[0] ^ row[1] ^ row[2];
  assign first_majority = (row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2]);
  assign second_sum = first_sum ^ {first_majority[PAIR_WIDTH-2:0], 1'b0} ^ row[3];
  assign second_majority = (first_sum & {first_majority[PAIR_WIDTH-2:0], 1'b0})
      | (first_sum & row[3]) | ({first_majority[PAIR_WIDTH-2:0], 1'b0} & row[3]);
  assign second_carry = {second_majority[PAIR_WIDTH-2:0], 1'b0};
  assign pair_low_total = (PAIR_LOW+1)'(prefix_sum(ADDER_WIDTH'(second_sum[PAIR_LOW-1:0]),
      ADDER_WIDTH'(second_carry[PAIR_LOW-1:0]), 1'b0));

  always_ff @(posedge clk) begin
    pair_low <= pair_low_total[PAIR_LOW-1:0];
    pair_carry <= pair_low_total[PAIR_LOW];
    pair_high_sum <= second_sum[PAIR_WIDTH-1:PAIR_LOW];
    pair_high_carry <= second_carry[PAIR_WIDTH-1:PAIR_LOW];
  end

  // Stage 3: the upper bits and the shift, with the word's flags
  logic signed [PAIR_WIDTH-1:0]    pair_sum;
  logic signed [PRODUCT_WIDTH-1:0] product;
  logic                            low_first;
  logic                            low_last;
  logic                            kept_low_valid;

  assign pair_sum = {PAIR_HIGH'(prefix_sum(ADDER_WIDTH'(pair_high_sum), ADDER_WIDTH'(pair_high_carry), pair_carry)),
                     pair_low};

  always_ff @(posedge clk) begin
    product <= PRODUCT_WIDTH'(pair_sum) <<< shift;
    low_first <= word_first;
    kept_low_valid <= kept_valid;
  end

  // Stage 4: lower half. Words between segments need no gating, because the first word of the
  // next segment starts from zero and the average is taken only at a valid last word.
  logic [LOW_WIDTH+1:0]         low_total;
  logic [1:0]                   carry;
  logic signed [PART_WIDTH-1:0] product_high;
  logic                         high_first;
  logic                         high_last;
  logic                         kept_high_valid;

  assign low_total = (low_first ? (LOW_WIDTH+2)'(0) : (LOW_WIDTH+2)'(low_sum))
      + (LOW_WIDTH+2)'(product[LOW_WIDTH-1:0])
      + (kept_low_valid ? (LOW_WIDTH+2)'(kept_low) : (LOW_WIDTH+2)'(0));

  always_ff @(posedge clk) begin
    low_sum <= low_total[LOW_WIDTH-1:0];
    carry <= low_total[LOW_WIDTH+1:LOW_WIDTH];
    product_high <= product[PRODUCT_WIDTH-1:LOW_WIDTH];
    high_first <= low_first;
    kept_high_valid <= kept_low_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_last <= 1'b0;
      high_last <= 1'b0;
    end else begin
      low_last <= word_last;
      high_last <= low_last;
    end
  end

  // Stage 5: upper half
  logic signed [HIGH_WIDTH-1:0] high_sum;
  logic signed [HIGH_WIDTH-1:0] high_total;

  assign high_total = (high_first ? HIGH_WIDTH'(0) : high_sum)
      + HIGH_WIDTH'(product_high)
      + (kept_high_valid ? $signed(kept_high) : HIGH_WIDTH'(0))
      + HIGH_WIDTH'($signed({1'b0, carry}));

  always_ff @(posedge clk) begin
    high_sum <= high_total;
    if (high_last) begin
      average <= {high_total, low_sum};
    end
  end

endmodule
