// Jones weights and phase reference of each segment, from its new averages.
// The column with the larger diagonal is normalized to 17 bits, and one pool of four multipliers
// then serves both normalizations (the column for the weights, rho for the reference), the inner
// product rho = <W_(s-1), col_s> and the applied weights W_s = ref_s * w_s. Every step runs at a
// fixed cycle after the segment's last word: after_last[n] is high n cycles after it.
module estimator_solver #(
  parameter int SAMPLE_WIDTH = 16,
  parameter int STATE_WIDTH = 2 * SAMPLE_WIDTH + 14,
  parameter int LOW_WIDTH = (STATE_WIDTH + 1) / 2,
  parameter int LAST_STEP = 38,
  parameter bit FADE_HOLD = 1'b0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [LAST_STEP:1]           after_last,
  input  logic signed [STATE_WIDTH-1:0] average [4],
  input  logic [LOW_WIDTH-1:0]          low_a,
  input  logic [LOW_WIDTH-1:0]          low_b,
  input  logic                          segment_zero,
  output logic signed [15:0]            w_a_re,
  output logic signed [15:0]            w_a_im,
  output logic signed [15:0]            w_b_re,
  output logic signed [15:0]            w_b_im,
  output logic signed [15:0]            ref_re,
  output logic signed [15:0]            ref_im,
  output logic                          fade_hold
);

  localparam int HIGH_WIDTH = STATE_WIDTH - LOW_WIDTH;
  localparam int POSITION_WIDTH = $clog2(STATE_WIDTH);
  localparam int RHO_WIDTH = 22;
  localparam int PRODUCT_WIDTH = 34;

  // Cycles after the segment's last word
  localparam int LOWER_HALF = 5;
  localparam int COLUMN = 6;
  localparam int LEVEL = 7;
  localparam int SQUARES_W = 7;
  localparam int RHO_FIRST = 8;
  localparam int RHO_SECOND = 9;
  localparam int NORM_W = 10;
  localparam int TABLE_W = 11;
  localparam int RHO_RE_SUM = 11;
  localparam int RHO_IM_SUM = 12;
  localparam int RHO_POSITION = 13;
  localparam int INTERPOLATE_W = 12;
  localparam int SCALE_W = 15;
  localparam int RHO_NORMALIZE = 15;
  localparam int SQUARES_R = 16;
  localparam int ROUND_W = 18;
  localparam int NORM_R = 19;
  localparam int TABLE_R = 20;
  localparam int INTERPOLATE_R = 21;
  localparam int SCALE_R = 24;
  localparam int ROUND_R = 27;
  localparam int APPLIED_FIRST = 28;

  // Lower halves, a cycle before the upper halves are complete
  logic [LOW_WIDTH-1:0]                 low_merged;
  logic                                 low_found_next;
  logic [$clog2(LOW_WIDTH)-1:0]         low_position_next;
  logic                                 low_greater_equal;
  logic                                 low_found;
  logic [$clog2(LOW_WIDTH)-1:0]         low_position;

  assign low_merged = low_a | low_b;

  estimator_leading_one #(.WIDTH(LOW_WIDTH)) u_low_leading (
    .value(low_merged),
    .found(low_found_next),
    .position(low_position_next)
  );

  always_ff @(posedge clk) begin
    if (after_last[LOWER_HALF]) begin
      low_greater_equal <= low_a >= low_b;
      low_found <= low_found_next;
      low_position <= low_position_next;
    end
  end

  // Column with the larger diagonal, shifted so that the diagonal's leading one is at bit 15. The
  // shift is LOW_WIDTH + high_position when the upper halves hold a set bit, else low_position. Both
  // shifts are formed and the result is picked after them, so the upper halves' leading one drives a
  // shifter of 5 levels directly, and low_position, registered a cycle before, drives the other.
  logic [HIGH_WIDTH-1:0]               high_a;
  logic [HIGH_WIDTH-1:0]               high_b;
  logic                                high_found;
  logic [$clog2(HIGH_WIDTH)-1:0]       high_position;
  logic                                greater_equal;
  logic [STATE_WIDTH-1:0]              cross_magnitude [2];
  logic signed [16:0]                  column [3];

  assign high_a = average[0][STATE_WIDTH-1:LOW_WIDTH];
  assign high_b = average[1][STATE_WIDTH-1:LOW_WIDTH];

  estimator_leading_one #(.WIDTH(HIGH_WIDTH)) u_high_leading (
    .value(high_a | high_b),
    .found(high_found),
    .position(high_position)
  );

  // Windows of {average, 15'b0}: bits from LOW_WIDTH up for the upper shift, up to LOW_WIDTH + 15 for
  // the lower one. The lower window's top bit is read only by bit 16 of a cross part, and synthesis
  // drops it from the diagonals, whose 16 bits stop one below it.
  localparam int UPPER_WINDOW = HIGH_WIDTH + 15;
  localparam int LOWER_WINDOW = LOW_WIDTH + 16;

  // Each shifted diagonal is kept, because synthesis would otherwise pick the diagonal first and
  // share one shifter, which puts the compare in front of the shift
  logic [UPPER_WINDOW-1:0] diagonal_upper [2];
  logic [LOWER_WINDOW-1:0] diagonal_lower [2];
  (* keep *) logic [15:0]  diagonal_part [2];

  for (genvar k = 0; k < 2; k++) begin : diagonal
    assign diagonal_upper[k] = average[k][STATE_WIDTH-1:LOW_WIDTH-15];
    assign diagonal_lower[k] = {average[k][LOW_WIDTH:0], 15'b0};
    assign diagonal_part[k] = high_found ? 16'(diagonal_upper[k] >> high_position)
        : 16'(diagonal_lower[k] >> low_position);
  end

  // Both diagonals are shifted, so that the compare runs beside the shifts and only picks one
  assign greater_equal = (high_a > high_b) || (high_a == high_b && low_greater_equal);
  assign column[0] = {1'b0, greater_equal ? diagonal_part[0] : diagonal_part[1]};

  // A cross part overflows 17 bits when its one's complement magnitude has a leading one above the
  // shift. The leading ones of its two halves are found beside the diagonal's and compared with
  // high_position or low_position, rather than read from the shifted word.
  for (genvar i = 0; i < 2; i++) begin : cross_part
    logic                          upper_found;
    logic [$clog2(HIGH_WIDTH)-1:0] upper_top;
    logic                          lower_found;
    logic [$clog2(LOW_WIDTH)-1:0]  lower_top;
    logic signed [UPPER_WINDOW-1:0] upper;
    logic signed [LOWER_WINDOW-1:0] lower;
    logic signed [16:0]            part;
    logic                          overflow;

    assign cross_magnitude[i] = average[2+i] ^ {STATE_WIDTH{average[2+i][STATE_WIDTH-1]}};

    estimator_leading_one #(.WIDTH(HIGH_WIDTH)) u_upper_leading (
      .value(cross_magnitude[i][STATE_WIDTH-1:LOW_WIDTH]),
      .found(upper_found),
      .position(upper_top)
    );

    estimator_leading_one #(.WIDTH(LOW_WIDTH)) u_lower_leading (
      .value(cross_magnitude[i][LOW_WIDTH-1:0]),
      .found(lower_found),
      .position(lower_top)
    );

    assign upper = average[2+i][STATE_WIDTH-1:LOW_WIDTH-15];
    assign lower = {average[2+i][LOW_WIDTH:0], 15'b0};
    assign part = high_found ? 17'(upper >>> high_position) : 17'(lower >> low_position);
    assign overflow = high_found ? upper_found && upper_top > high_position
        : upper_found || (lower_found && lower_top > low_position);
    assign column[1+i] = overflow ? (average[2+i][STATE_WIDTH-1] ? -17'sd65536 : 17'sd65535) : part;
  end

  // Fade-hold level: leading one of |C_re| OR |C_im| and the two bits below it. The position is
  // registered with the column and the two bits are read a cycle later, from the same averages.
  logic [STATE_WIDTH-1:0]    cross_merged;
  logic [POSITION_WIDTH-1:0] cross_position_next;
  logic [POSITION_WIDTH-1:0] cross_position;
  logic [STATE_WIDTH+1:0]    cross_window;
  logic [7:0]                cross_level_next;

  assign cross_merged = cross_magnitude[0] | cross_magnitude[1];

  estimator_leading_one #(.WIDTH(STATE_WIDTH)) u_cross_leading (
    .value(cross_merged),
    .found(),
    .position(cross_position_next)
  );

  always_ff @(posedge clk) begin
    if (after_last[COLUMN]) begin
      cross_position <= cross_position_next;
    end
  end

  assign cross_window = {cross_merged, 2'b0} >> cross_position;
  assign cross_level_next = {6'(cross_position), cross_window[1:0]};

  // Normalized vector: the column, then rho
  logic signed [16:0] vector [3];
  logic               branch;
  logic               column_zero;
  logic               rho_zero;
  logic signed [16:0] rho_vector [2];

  always_ff @(posedge clk) begin
    if (after_last[COLUMN]) begin
      vector <= column;
      branch <= greater_equal;
      column_zero <= !high_found && !low_found;
    end else if (after_last[RHO_NORMALIZE]) begin
      vector <= '{rho_vector[0], rho_vector[1], 17'sd0};
    end
  end

  // Multiplier pool: M0..M2 take the vector's components, M3 the scalars
  logic signed [16:0]              operand_b [3];
  logic signed [PRODUCT_WIDTH-1:0] product [4];
  logic [23:0]                     scale_addend [3];
  logic signed [16:0]              operand_a3;
  logic signed [16:0]              operand_b3;
  logic [21:0]                     addend3;
  logic signed [16:0]              applied_a_re;
  logic signed [16:0]              applied_a_im;
  logic signed [16:0]              applied_b_re;
  logic signed [16:0]              applied_b_im;
  logic [15:0]                     scale;

  // Y = 2**15 / sqrt(m) from the interpolation on M3
  assign scale = product[3][31:16];

  // Operand selects, one-hot and registered, for the cycle that follows
  logic       select_square;
  logic       select_scale;
  logic       scale_negate;
  logic       scale_even;
  logic [3:0] select_applied [3];
  logic       select_ref_re;
  logic       select_ref_im;
  logic [3:0] select_weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_square <= 1'b0;
      select_scale <= 1'b0;
      scale_negate <= 1'b0;
      select_applied <= '{default: '0};
      select_ref_re <= 1'b0;
      select_ref_im <= 1'b0;
      select_weight <= '0;
    end else begin
      select_square <= after_last[SQUARES_W-1] || after_last[SQUARES_R-1];
      select_scale <= after_last[SCALE_W-1] || after_last[SCALE_R-1];
      scale_negate <= after_last[SCALE_W-1] && !branch;
      // order of each select: {b_im, b_re, a_im, a_re}
      select_applied[0] <= {after_last[RHO_SECOND-1] && !branch, after_last[RHO_FIRST-1] && !branch,
                            after_last[RHO_SECOND-1] && branch, after_last[RHO_FIRST-1] && branch};
      select_applied[1] <= {after_last[RHO_SECOND-1] && branch, after_last[RHO_FIRST-1] && branch,
                            after_last[RHO_SECOND-1] && !branch, after_last[RHO_FIRST-1] && !branch};
      select_applied[2] <= {after_last[RHO_FIRST-1] && branch, after_last[RHO_SECOND-1] && branch,
                            after_last[RHO_FIRST-1] && !branch, after_last[RHO_SECOND-1] && !branch};
      select_ref_re <= after_last[APPLIED_FIRST-1] || after_last[APPLIED_FIRST+1] || after_last[APPLIED_FIRST+3]
          || after_last[APPLIED_FIRST+5];
      select_ref_im <= after_last[APPLIED_FIRST] || after_last[APPLIED_FIRST+2] || after_last[APPLIED_FIRST+4]
          || after_last[APPLIED_FIRST+6];
      // order: {w_b_im, w_b_re, w_a_im, w_a_re}
      select_weight <= {after_last[APPLIED_FIRST+4] || after_last[APPLIED_FIRST+5],
                        after_last[APPLIED_FIRST+3] || after_last[APPLIED_FIRST+6],
                        after_last[APPLIED_FIRST] || after_last[APPLIED_FIRST+1],
                        after_last[APPLIED_FIRST-1] || after_last[APPLIED_FIRST+2]};
    end
  end

  logic even_w;
  logic even_r;

  always_ff @(posedge clk) begin
    if (after_last[SCALE_W-1]) begin
      scale_even <= even_w;
    end else if (after_last[SCALE_R-1]) begin
      scale_even <= even_r;
    end
  end

  // The addend enters at bit 10, so 32 or 64 rounds at bit 15 or 16. For the weights with A < B,
  // M2 subtracts the rounding term instead of adding it, which takes 2**(16 + e) off its result:
  // the rounded component then comes out one less, and w_a_im = -unit needs no increment.
  logic [23:0] rounding;

  assign rounding = scale_even ? 24'd64 : 24'd32;
  assign scale_addend[0] = select_scale ? rounding : 24'd0;
  assign scale_addend[1] = scale_addend[0];
  assign scale_addend[2] = select_scale ? (scale_negate ? -rounding : rounding) : 24'd0;

  for (genvar i = 0; i < 3; i++) begin : pool
    assign operand_b[i] = ({17{select_square}} & vector[i])
        | ({17{select_scale}} & {1'b0, scale})
        | ({17{select_applied[i][0]}} & applied_a_re)
        | ({17{select_applied[i][1]}} & applied_a_im)
        | ({17{select_applied[i][2]}} & applied_b_re)
        | ({17{select_applied[i][3]}} & applied_b_im);

    estimator_multiplier #(
      .A_WIDTH(17),
      .B_WIDTH(17),
      .ADDEND_WIDTH(24),
      .ADDEND_SHIFT(10)
    ) u_multiplier (
      .clk,
      .a(vector[i]),
      .b(operand_b[i]),
      .addend(scale_addend[i]),
      .product(product[i])
    );
  end

  logic [16:0]        table_level;
  logic signed [12:0] table_slope;
  logic [12:0]        table_delta;

  // The table registers hold zero outside the interpolation cycle, so they need no select
  assign operand_a3 = 17'(table_slope)
      | ({17{select_ref_re}} & 17'(ref_re))
      | ({17{select_ref_im}} & 17'(ref_im));
  assign operand_b3 = {4'b0, table_delta}
      | ({17{select_weight[0]}} & 17'(w_a_re))
      | ({17{select_weight[1]}} & 17'(w_a_im))
      | ({17{select_weight[2]}} & 17'(w_b_re))
      | ({17{select_weight[3]}} & 17'(w_b_im));
  assign addend3 = {table_level, 5'b0};

  estimator_multiplier #(
    .A_WIDTH(17),
    .B_WIDTH(17),
    .ADDEND_WIDTH(22),
    .ADDEND_SHIFT(10)
  ) u_multiplier_scalar (
    .clk,
    .a(operand_a3),
    .b(operand_b3),
    .addend(addend3),
    .product(product[3])
  );

  // Squared norm n2' = sum of the squares without their 12 low bits
  logic [21:0] norm;

  always_ff @(posedge clk) begin
    if (after_last[NORM_W] || after_last[NORM_R]) begin
      norm <= 22'(product[0][33:12]) + 22'(product[1][33:12]) + 22'(product[2][33:12]);
    end
  end

  // Even shift to 2**18 <= m < 2**20, then the table segment and the delta within it
  logic        even;
  logic [19:0] reduced;
  logic [6:0]  table_index;
  logic [16:0] table_level_next;
  logic signed [12:0] table_slope_next;

  assign even = norm[21] || norm[20];
  assign reduced = even ? norm[21:2] : norm[19:0];
  assign table_index = reduced[19] ? {1'b1, reduced[18:13]} : {1'b0, reduced[17:12]};

  estimator_rsqrt_table u_table (
    .index(table_index),
    .level(table_level_next),
    .slope(table_slope_next)
  );

  always_ff @(posedge clk) begin
    if (after_last[TABLE_W] || after_last[TABLE_R]) begin
      table_level <= table_level_next;
      table_slope <= table_slope_next;
      table_delta <= reduced[19] ? reduced[12:0] : {reduced[11:0], 1'b0};
    end else begin
      table_level <= '0;
      table_slope <= '0;
      table_delta <= '0;
    end
    if (after_last[TABLE_W]) begin
      even_w <= even;
    end
    if (after_last[TABLE_R]) begin
      even_r <= even;
    end
  end

  // Inner product rho = U D' + V Z, with (U, V, Z) = (W_a, W_b, conj C') when A >= B
  // and (W_b, W_a, C') otherwise. The first cycle gives the real part, the second the imaginary.
  logic signed [RHO_WIDTH-1:0] term [3];
  logic signed [RHO_WIDTH-1:0] rho_sum;
  logic [1:0]                  rho_subtract;
  logic signed [RHO_WIDTH-1:0] term_signed;
  logic signed [RHO_WIDTH-1:0] rho_re;
  logic signed [RHO_WIDTH-1:0] rho_im;

  // Two copies of the subtract flag, each inverting half of term 2, keep its load low
  always_ff @(posedge clk) begin
    rho_subtract <= {2{after_last[RHO_RE_SUM-1] ? !branch : branch}};
  end

  for (genvar i = 0; i < 3; i++) begin : rho_term
    assign term[i] = product[i][33:12];
  end

  assign term_signed = {term[2][RHO_WIDTH-1:RHO_WIDTH/2] ^ {(RHO_WIDTH-RHO_WIDTH/2){rho_subtract[1]}},
                        term[2][RHO_WIDTH/2-1:0] ^ {(RHO_WIDTH/2){rho_subtract[0]}}};
  assign rho_sum = term[0] + term[1] + term_signed + RHO_WIDTH'(rho_subtract[0]);

  always_ff @(posedge clk) begin
    if (after_last[RHO_RE_SUM]) begin
      rho_re <= column_zero ? '0 : rho_sum;
    end
    if (after_last[RHO_IM_SUM]) begin
      rho_im <= column_zero ? '0 : rho_sum;
    end
  end

  // rho normalized like the column, by its leading one of |re| OR |im|. The position is taken in the
  // free cycle after rho_im, and the shift two cycles later.
  logic [RHO_WIDTH-1:0]         rho_merged;
  logic [$clog2(RHO_WIDTH)-1:0] rho_position_next;
  logic [$clog2(RHO_WIDTH)-1:0] rho_position;
  logic signed [RHO_WIDTH+14:0] rho_shifted [2];
  logic                         rho_found;

  assign rho_merged = (rho_re[RHO_WIDTH-1] ? ~rho_re : rho_re) | (rho_im[RHO_WIDTH-1] ? ~rho_im : rho_im);

  estimator_leading_one #(.WIDTH(RHO_WIDTH)) u_rho_leading (
    .value(rho_merged),
    .found(rho_found),
    .position(rho_position_next)
  );

  always_ff @(posedge clk) begin
    if (after_last[RHO_POSITION]) begin
      rho_position <= rho_position_next;
      rho_zero <= !rho_found;
    end
  end

  assign rho_shifted[0] = $signed({rho_re, 15'b0}) >>> rho_position;
  assign rho_shifted[1] = $signed({rho_im, 15'b0}) >>> rho_position;
  assign rho_vector[0] = rho_shifted[0][16:0];
  assign rho_vector[1] = rho_shifted[1][16:0];

  // Rounding and saturation of the scaled components
  logic signed [17:0] shifted [3];
  logic signed [15:0] unit [3];
  logic               round_even [3];

  for (genvar i = 0; i < 3; i++) begin : round
    logic above;
    logic below;

    // Each component has its own copy of the shift choice, which scale_even also holds
    always_ff @(posedge clk) begin
      if (after_last[SCALE_W-1]) begin
        round_even[i] <= even_w;
      end else if (after_last[SCALE_R-1]) begin
        round_even[i] <= even_r;
      end
    end

    // above: shifted > 32767, and below: shifted < -32767, from the sign and the two bits under it
    assign shifted[i] = round_even[i] ? 18'(product[i] >>> 17) : 18'(product[i] >>> 16);
    assign above = !shifted[i][17] && (shifted[i][16] || shifted[i][15]);
    assign below = shifted[i][17] && !(shifted[i][16] && shifted[i][15] && |shifted[i][14:0]);
    assign unit[i] = above ? 16'sd32767 : below ? -16'sd32767 : shifted[i][15:0];
  end

  // w_a_im = -unit[2] for A < B, where M2 has made shifted one less than the rounded value, so that
  // ~shifted is the negation. It saturates at shifted >= 32767 and at shifted <= -32769.
  logic               at_least;
  logic               at_most;
  logic signed [15:0] unit_negated;

  assign at_least = !shifted[2][17] && (shifted[2][16] || shifted[2][15] || &shifted[2][14:0]);
  assign at_most = shifted[2][17] && !(shifted[2][16] && shifted[2][15]);
  assign unit_negated = at_least ? -16'sd32767 : at_most ? 16'sd32767 : ~shifted[2][15:0];

  // Weights: (D', C') when A >= B, else (conj C', D'), and zero for a column of zero powers
  always_ff @(posedge clk) begin
    if (after_last[ROUND_W]) begin
      if (column_zero) begin
        w_a_re <= '0;
        w_a_im <= '0;
        w_b_re <= '0;
        w_b_im <= '0;
      end else if (branch) begin
        w_a_re <= unit[0];
        w_a_im <= '0;
        w_b_re <= unit[1];
        w_b_im <= unit[2];
      end else begin
        w_a_re <= unit[1];
        w_a_im <= unit_negated;
        w_b_re <= unit[0];
        w_b_im <= '0;
      end
    end
  end

  // Phase reference: 1 for segment 0, else rho / |rho|, kept when rho is zero
  (* keep *) logic ref_update;

  assign ref_update = after_last[ROUND_R] && (segment_zero || !rho_zero);

  estimator_reference #(.FADE_HOLD(FADE_HOLD)) u_reference (
    .clk,
    .ref_update,
    .reference_step(after_last[ROUND_R]),
    .segment_zero,
    .next_re(segment_zero ? 16'sd32767 : unit[0]),
    .next_im(segment_zero ? 16'sd0 : unit[1]),
    .level_load(after_last[LEVEL]),
    .next_level(cross_level_next),
    .ref_re,
    .ref_im,
    .fade_hold
  );

  // Applied weights W = ref * w from M3, one product a cycle, two products a component
  localparam int APPLIED_RESULT = APPLIED_FIRST + 3;

  logic signed [23:0] applied_hold;
  logic signed [23:0] applied_term;
  logic signed [23:0] applied_sum;
  logic               applied_subtract;

  assign applied_term = product[3][33:10];
  assign applied_sum = applied_hold + (applied_term ^ {24{applied_subtract}})
      + (applied_subtract ? 24'sd17 : 24'sd16);

  always_ff @(posedge clk) begin
    applied_subtract <= after_last[APPLIED_RESULT] || after_last[APPLIED_RESULT+4];
  end

  always_ff @(posedge clk) begin
    if (after_last[APPLIED_RESULT] || after_last[APPLIED_RESULT+2] || after_last[APPLIED_RESULT+4] || after_last[APPLIED_RESULT+6]) begin
      applied_hold <= applied_term;
    end
    if (after_last[APPLIED_RESULT+1]) begin
      applied_a_re <= applied_sum[21:5];
    end
    if (after_last[APPLIED_RESULT+3]) begin
      applied_a_im <= applied_sum[21:5];
    end
    if (after_last[APPLIED_RESULT+5]) begin
      applied_b_re <= applied_sum[21:5];
    end
    if (after_last[APPLIED_RESULT+7]) begin
      applied_b_im <= applied_sum[21:5];
    end
  end

endmodule
