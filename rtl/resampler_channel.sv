// One channel of the resampler. A 19-sample history feeds four taps chosen by
// the delay word, and each tap is weighted by the shared coefficients. A tap
// is registered as its radix-4 Booth digits, and its product with the weight
// is split into the part of its low byte and the part of the bits above, so
// that no adder in the sum is wider than 24 bits. The result is rounded half
// up and saturated to SAMPLE_WIDTH bits.
module resampler_channel #(
  parameter int SAMPLE_WIDTH = 16
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic signed [13:0]             sample,
  input  logic [3:0]                     select,
  input  logic [10:0]                    magnitude_0,
  input  logic [14:0]                    coefficient_1,
  input  logic [14:0]                    coefficient_2,
  input  logic [10:0]                    magnitude_3,
  output logic signed [SAMPLE_WIDTH-1:0] result
);

  localparam int HISTORY = 19;

  // Products carry 2**27 for full scale times unit gain, the result 2**(W-1).
  localparam int SHIFT = 28 - SAMPLE_WIDTH;
  localparam logic signed [23:0] HALF = 24'sd1 <<< (SHIFT - 1);

  // sample history
  logic signed [13:0] history [HISTORY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < HISTORY; i++) begin
        history[i] <= '0;
      end
    end else begin
      history[0] <= sample;
      for (int i = 1; i < HISTORY; i++) begin
        history[i] <= history[i - 1];
      end
    end
  end

  // tap selection
  // The four taps are a window of the history at offset select, taken as a
  // logarithmic shifter, which needs 27 two-way choices a bit instead of 60.
  logic signed [13:0] window_8 [11];
  logic signed [13:0] window_4 [7];
  logic signed [13:0] window_2 [5];
  logic signed [13:0] window_1 [4];

  always_comb begin
    for (int i = 0; i < 11; i++) begin
      window_8[i] = select[3] ? history[i + 8] : history[i];
    end
    for (int i = 0; i < 7; i++) begin
      window_4[i] = select[2] ? window_8[i + 4] : window_8[i];
    end
    for (int i = 0; i < 5; i++) begin
      window_2[i] = select[1] ? window_4[i + 2] : window_4[i];
    end
    for (int i = 0; i < 4; i++) begin
      window_1[i] = select[0] ? window_2[i + 1] : window_2[i];
    end
  end

  // Booth digits of the taps
  // Digit d of a tap t is -2 t[2d+1] + t[2d] + t[2d-1], held as {negative,
  // double, single}. The outer taps enter negated, by the sign of every digit.
  localparam logic [3:0] NEGATED = 4'b1001;

  function automatic logic [6:0][2:0] booth_digits(input logic [13:0] value, input logic negate);
    logic [14:0] padded;
    padded = {value, 1'b0};
    for (int d = 0; d < 7; d++) begin
      booth_digits[d][2] = padded[2 * d + 2] ^ negate;
      booth_digits[d][1] = (padded[2 * d +: 3] == 3'b100) || (padded[2 * d +: 3] == 3'b011);
      booth_digits[d][0] = padded[2 * d + 1] ^ padded[2 * d];
    end
  endfunction

  logic [6:0][2:0] digit [4];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      digit[j] <= booth_digits(window_1[j], NEGATED[j]);
    end
  end

  // partial products
  // Digits 0 to 3 stand for t[7:0] read as a signed byte and digits 4 to 6
  // for t[13:8] + t[7], so the two parts add up to the whole product. A
  // negative row is the complement of its magnitude, with its one added as a
  // row of a single bit.
  function automatic logic signed [22:0] digit_sum(input logic [14:0] multiplicand, input logic [3:0][2:0] digits);
    logic signed [22:0] total;
    logic signed [16:0] magnitude;
    total = '0;
    for (int d = 0; d < 4; d++) begin
      magnitude = (digits[d][0] ? 17'(multiplicand) : 17'(0)) | (digits[d][1] ? 17'({multiplicand, 1'b0}) : 17'(0));
      magnitude = magnitude ^ {17{digits[d][2]}};
      total = total + (23'(magnitude) <<< (2 * d)) + (23'(digits[d][2]) << (2 * d));
    end
    return total;
  endfunction

  logic [14:0]        weight [4];
  logic signed [22:0] lower [4];
  logic signed [20:0] upper [4];

  assign weight = '{15'(magnitude_0), coefficient_1, coefficient_2, 15'(magnitude_3)};

  // The bits above the low byte have three digits, so a zero digit fills the fourth.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      lower[j] <= digit_sum(weight[j], digit[j][3:0]);
      upper[j] <= 21'(digit_sum(weight[j], {3'b000, digit[j][6:4]}));
    end
  end

  // sums of the lower and upper parts
  // Bits 7:0 of the lower sum lie below every legal SHIFT, so only their
  // carry into bit 8 is kept. The rounding half is added in the final sum,
  // which keeps the lower sum at four rows.
  logic signed [23:0] lower_total;
  logic signed [15:0] lower_sum;
  logic signed [21:0] upper_sum;

  assign lower_total = 24'(lower[0]) + 24'(lower[1]) + 24'(lower[2]) + 24'(lower[3]);

  always_ff @(posedge clk) begin
    lower_sum <= lower_total[23:8];
    upper_sum <= 22'(upper[0]) + 22'(upper[1]) + 22'(upper[2]) + 22'(upper[3]);
  end

  // final sum, scaling and saturation
  logic signed [21:0]             scaled_sum;
  logic signed [SAMPLE_WIDTH+1:0] scaled;
  logic                           overflow;

  assign scaled_sum = upper_sum + 22'(lower_sum) + 22'(HALF >>> 8);
  assign scaled = scaled_sum[21:SHIFT-8];
  assign overflow = (scaled[SAMPLE_WIDTH+1:SAMPLE_WIDTH-1] != '0) && (scaled[SAMPLE_WIDTH+1:SAMPLE_WIDTH-1] != '1);

  always_ff @(posedge clk) begin
    if (overflow) begin
      result <= {scaled[SAMPLE_WIDTH+1], {(SAMPLE_WIDTH - 1){!scaled[SAMPLE_WIDTH+1]}}};
    end else begin
      result <= scaled[SAMPLE_WIDTH-1:0];
    end
  end

endmodule
