// Coefficient pipeline of the resampler, shared by both channels. phase[15:11]
// picks one of 32 cubic Lagrange branches, and phase[10:0] interpolates
// linearly towards the next branch. The coefficients for a phase word are
// registered three cycles after it, the outer two as magnitudes because they
// are never positive.
module resampler_coefficients (
  input  logic        clk,
  input  logic [15:0] phase,
  output logic [10:0] magnitude_0,
  output logic [14:0] coefficient_1,
  output logic [14:0] coefficient_2,
  output logic [10:0] magnitude_3
);

  localparam int BRANCHES = 32;

  // Branch values in units of 2**-14 at a delay of branch/32, from the
  // Lagrange polynomials with integer rounding half up. Tap 0 at branch b
  // equals tap 3 at branch 32 - b, and the same holds for taps 1 and 2.
  function automatic int outer_magnitude(input int v);
    return (2 * (v + 32) * v * (32 - v) + 12) / 24;
  endfunction

  function automatic int inner_coefficient(input int v);
    return (2 * (v + 32) * v * (64 - v) + 4) / 8;
  endfunction

  logic [10:0]        table_base_0 [BRANCHES];
  logic [14:0]        table_base_1 [BRANCHES];
  logic [14:0]        table_base_2 [BRANCHES];
  logic [10:0]        table_base_3 [BRANCHES];
  logic signed [8:0]  table_slope_0 [BRANCHES];
  logic signed [10:0] table_slope_1 [BRANCHES];
  logic signed [10:0] table_slope_2 [BRANCHES];
  logic signed [8:0]  table_slope_3 [BRANCHES];

  for (genvar b = 0; b < BRANCHES; b++) begin : g_branch
    assign table_base_0[b] = 11'(outer_magnitude(32 - b));
    assign table_base_1[b] = 15'(inner_coefficient(32 - b));
    assign table_base_2[b] = 15'(inner_coefficient(b));
    assign table_base_3[b] = 11'(outer_magnitude(b));
    assign table_slope_0[b] = 9'(outer_magnitude(31 - b) - outer_magnitude(32 - b));
    assign table_slope_1[b] = 11'(inner_coefficient(31 - b) - inner_coefficient(32 - b));
    assign table_slope_2[b] = 11'(inner_coefficient(b + 1) - inner_coefficient(b));
    assign table_slope_3[b] = 9'(outer_magnitude(b + 1) - outer_magnitude(b));
  end

  logic [4:0] branch;
  assign branch = phase[15:11];

  // branch lookup
  logic [10:0]        base_0;
  logic [14:0]        base_1;
  logic [14:0]        base_2;
  logic [10:0]        base_3;
  logic signed [8:0]  slope_0;
  logic signed [10:0] slope_1;
  logic signed [10:0] slope_2;
  logic signed [8:0]  slope_3;
  logic [10:0]        fraction;

  always_ff @(posedge clk) begin
    base_0 <= table_base_0[branch];
    base_1 <= table_base_1[branch];
    base_2 <= table_base_2[branch];
    base_3 <= table_base_3[branch];
    slope_0 <= table_slope_0[branch];
    slope_1 <= table_slope_1[branch];
    slope_2 <= table_slope_2[branch];
    slope_3 <= table_slope_3[branch];
    fraction <= phase[10:0];
  end

  // partial products, fraction split 5 + 6 bits
  logic signed [14:0] upper_0;
  logic signed [16:0] upper_1;
  logic signed [16:0] upper_2;
  logic signed [14:0] upper_3;
  logic signed [15:0] lower_0;
  logic signed [17:0] lower_1;
  logic signed [17:0] lower_2;
  logic signed [15:0] lower_3;
  logic [10:0]        base_delayed_0;
  logic [14:0]        base_delayed_1;
  logic [14:0]        base_delayed_2;
  logic [10:0]        base_delayed_3;

  logic signed [5:0] fraction_upper;
  logic signed [6:0] fraction_lower;
  assign fraction_upper = {1'b0, fraction[10:6]};
  assign fraction_lower = {1'b0, fraction[5:0]};

  always_ff @(posedge clk) begin
    upper_0 <= slope_0 * fraction_upper;
    upper_1 <= slope_1 * fraction_upper;
    upper_2 <= slope_2 * fraction_upper;
    upper_3 <= slope_3 * fraction_upper;
    lower_0 <= slope_0 * fraction_lower;
    lower_1 <= slope_1 * fraction_lower;
    lower_2 <= slope_2 * fraction_lower;
    lower_3 <= slope_3 * fraction_lower;
    base_delayed_0 <= base_0;
    base_delayed_1 <= base_1;
    base_delayed_2 <= base_2;
    base_delayed_3 <= base_3;
  end

  // interpolation, rounded half up to the table's LSB
  // The base enters above the 11 fraction bits with the rounding half just
  // below it, so one sum with one carry chain gives base plus the rounded step.
  logic signed [26:0] sum_0;
  logic signed [26:0] sum_1;
  logic signed [26:0] sum_2;
  logic signed [26:0] sum_3;

  assign sum_0 = 27'($signed({1'b0, base_delayed_0, 1'b1, 10'b0})) + (27'(upper_0) <<< 6) + 27'(lower_0);
  assign sum_1 = 27'($signed({1'b0, base_delayed_1, 1'b1, 10'b0})) + (27'(upper_1) <<< 6) + 27'(lower_1);
  assign sum_2 = 27'($signed({1'b0, base_delayed_2, 1'b1, 10'b0})) + (27'(upper_2) <<< 6) + 27'(lower_2);
  assign sum_3 = 27'($signed({1'b0, base_delayed_3, 1'b1, 10'b0})) + (27'(upper_3) <<< 6) + 27'(lower_3);

  always_ff @(posedge clk) begin
    magnitude_0 <= sum_0[21:11];
    coefficient_1 <= sum_1[25:11];
    coefficient_2 <= sum_2[25:11];
    magnitude_3 <= sum_3[21:11];
  end

endmodule
