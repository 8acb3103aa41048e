// One channel of the resampler. A 19-sample history feeds four taps chosen by
// the delay word, and each tap is weighted by the shared coefficients. Every
// product is split at coefficient bit 8 so that no adder in the sum is wider
// than 24 bits, and the result is rounded half up and saturated to
// SAMPLE_WIDTH bits.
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
  logic signed [13:0] tap [4];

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

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      tap[j] <= window_1[j];
    end
  end

  // partial products
  logic signed [21:0] lower [4];
  logic signed [20:0] upper_1;
  logic signed [20:0] upper_2;
  logic signed [16:0] upper_0;
  logic signed [16:0] upper_3;

  always_ff @(posedge clk) begin
    lower[0] <= tap[0] * $signed({1'b0, magnitude_0[7:0]});
    lower[1] <= tap[1] * $signed({1'b0, coefficient_1[7:0]});
    lower[2] <= tap[2] * $signed({1'b0, coefficient_2[7:0]});
    lower[3] <= tap[3] * $signed({1'b0, magnitude_3[7:0]});
    upper_0 <= tap[0] * $signed({1'b0, magnitude_0[10:8]});
    upper_1 <= tap[1] * $signed({1'b0, coefficient_1[14:8]});
    upper_2 <= tap[2] * $signed({1'b0, coefficient_2[14:8]});
    upper_3 <= tap[3] * $signed({1'b0, magnitude_3[10:8]});
  end

  // sums of the lower and upper parts
  // Bits 7:0 of the lower sum lie below every legal SHIFT, so only their
  // carry into bit 8 is kept.
  logic signed [23:0] lower_total;
  logic signed [15:0] lower_sum;
  logic signed [21:0] upper_sum;

  assign lower_total = 24'(lower[1]) + 24'(lower[2]) - 24'(lower[0]) - 24'(lower[3]) + HALF;

  always_ff @(posedge clk) begin
    lower_sum <= lower_total[23:8];
    upper_sum <= 22'(upper_1) + 22'(upper_2) - 22'(upper_0) - 22'(upper_3);
  end

  // final sum, scaling and saturation
  logic signed [21:0]             scaled_sum;
  logic signed [SAMPLE_WIDTH+1:0] scaled;
  logic                           overflow;

  assign scaled_sum = upper_sum + 22'(lower_sum);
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
