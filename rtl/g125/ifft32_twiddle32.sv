// Multiplies each word by exp(+j 2 pi e / 32), e = p[2:0] * (p[4] + 2 p[3])
// for its stream position p, and rounds to WIDTH + 1 bits. It uses three real
// products, C (re + im), re (S - C) and im (S + C), with signed Q15 constants
// C and S, which the table holds as C, S - C and S + C. The five stages take
// re + im and the constants, multiply by their bytes, add the products of each
// part, add below and above the rounding point apart and add the carry. The
// result stays below 1.42 times full scale, so it needs no saturation. The
// multiplier operands are held twice, for the low and the high products, to
// halve the fan-out of each register.
module ifft32_twiddle32 #(
  parameter int WIDTH = 16
) (
  input  logic                    clk,
  input  logic [4:0]              position,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic signed [WIDTH:0]   out_re,
  output logic signed [WIDTH:0]   out_im
);

  localparam int PRODUCT_WIDTH = WIDTH + 9;
  localparam int UPPER_WIDTH = WIDTH + 3;

  logic [4:0]                      exponent;
  logic signed [16:0]              cosine;
  logic signed [17:0]              difference;
  logic signed [17:0]              sum;
  logic signed [16:0]              cosine_q;
  logic signed [17:0]              difference_q;
  logic signed [17:0]              sum_q;
  logic signed [WIDTH:0]           both_q;
  logic signed [WIDTH:0]           both_high_q;
  logic signed [WIDTH-1:0]         re_q;
  logic signed [WIDTH-1:0]         re_high_q;
  logic signed [WIDTH-1:0]         im_q;
  logic signed [WIDTH-1:0]         im_high_q;
  logic signed [PRODUCT_WIDTH-1:0] both_cosine_low;
  logic signed [PRODUCT_WIDTH-1:0] both_cosine_high;
  logic signed [PRODUCT_WIDTH-1:0] re_difference_low;
  logic signed [PRODUCT_WIDTH-1:0] re_difference_high;
  logic signed [PRODUCT_WIDTH-1:0] im_sum_low;
  logic signed [PRODUCT_WIDTH-1:0] im_sum_high;
  logic signed [PRODUCT_WIDTH:0]   real_low;
  logic signed [PRODUCT_WIDTH:0]   imag_low;
  logic signed [WIDTH+1:0]         real_low_q;
  logic signed [WIDTH+1:0]         imag_low_q;
  logic signed [PRODUCT_WIDTH:0]   real_high_q;
  logic signed [PRODUCT_WIDTH:0]   imag_high_q;
  logic        [8:0]               real_lower;
  logic        [8:0]               imag_lower;
  logic        [1:0]               real_carry_q;
  logic        [1:0]               imag_carry_q;
  logic signed [UPPER_WIDTH-1:0]   real_upper_q;
  logic signed [UPPER_WIDTH-1:0]   imag_upper_q;
  logic signed [UPPER_WIDTH-1:0]   real_total;
  logic signed [UPPER_WIDTH-1:0]   imag_total;

  // twiddle table, with S - C and S + C worked out
  assign exponent = position[2:0] * {position[3], position[4]};

  always_comb begin
    case (exponent)
      5'd0:    begin cosine = 17'sd32768; difference = -18'sd32768; sum = 18'sd32768; end
      5'd1:    begin cosine = 17'sd32138; difference = -18'sd25745; sum = 18'sd38531; end
      5'd2:    begin cosine = 17'sd30274; difference = -18'sd17734; sum = 18'sd42814; end
      5'd3:    begin cosine = 17'sd27246; difference = -18'sd9041; sum = 18'sd45451; end
      5'd4:    begin cosine = 17'sd23170; difference = 18'sd0; sum = 18'sd46340; end
      5'd5:    begin cosine = 17'sd18205; difference = 18'sd9041; sum = 18'sd45451; end
      5'd6:    begin cosine = 17'sd12540; difference = 18'sd17734; sum = 18'sd42814; end
      5'd7:    begin cosine = 17'sd6393; difference = 18'sd25745; sum = 18'sd38531; end
      5'd8:    begin cosine = 17'sd0; difference = 18'sd32768; sum = 18'sd32768; end
      5'd9:    begin cosine = -17'sd6393; difference = 18'sd38531; sum = 18'sd25745; end
      5'd10:   begin cosine = -17'sd12540; difference = 18'sd42814; sum = 18'sd17734; end
      5'd12:   begin cosine = -17'sd23170; difference = 18'sd46340; sum = 18'sd0; end
      5'd14:   begin cosine = -17'sd30274; difference = 18'sd42814; sum = -18'sd17734; end
      5'd15:   begin cosine = -17'sd32138; difference = 18'sd38531; sum = -18'sd25745; end
      5'd18:   begin cosine = -17'sd30274; difference = 18'sd17734; sum = -18'sd42814; end
      default: begin cosine = -17'sd18205; difference = -18'sd9041; sum = -18'sd45451; end
    endcase
  end

  // operands
  always_ff @(posedge clk) begin
    cosine_q <= cosine;
    difference_q <= difference;
    sum_q <= sum;
    both_q <= (WIDTH + 1)'(in_re) + (WIDTH + 1)'(in_im);
    both_high_q <= (WIDTH + 1)'(in_re) + (WIDTH + 1)'(in_im);
    re_q <= in_re;
    re_high_q <= in_re;
    im_q <= in_im;
    im_high_q <= in_im;
  end

  // products with the low byte and the high part of each constant
  always_ff @(posedge clk) begin
    both_cosine_low <= both_q * $signed({1'b0, cosine_q[7:0]});
    both_cosine_high <= both_high_q * $signed(cosine_q[16:8]);
    re_difference_low <= re_q * $signed({1'b0, difference_q[7:0]});
    re_difference_high <= re_high_q * $signed(difference_q[17:8]);
    im_sum_low <= im_q * $signed({1'b0, sum_q[7:0]});
    im_sum_high <= im_high_q * $signed(sum_q[17:8]);
  end

  // re = C (re + im) - im (S + C) and im = C (re + im) + re (S - C)
  // The low 8 bits of a low-byte sum never reach the rounding point, so only
  // its upper bits are kept.
  assign real_low = both_cosine_low - im_sum_low;
  assign imag_low = both_cosine_low + re_difference_low;

  always_ff @(posedge clk) begin
    real_low_q <= real_low[PRODUCT_WIDTH:8];
    imag_low_q <= imag_low[PRODUCT_WIDTH:8];
    real_high_q <= both_cosine_high - im_sum_high;
    imag_high_q <= both_cosine_high + re_difference_high;
  end

  // split sum with half an LSB at bit 6
  assign real_lower = {2'b00, real_low_q[6:0]} + {2'b00, real_high_q[6:0]} + 9'd64;
  assign imag_lower = {2'b00, imag_low_q[6:0]} + {2'b00, imag_high_q[6:0]} + 9'd64;

  always_ff @(posedge clk) begin
    real_carry_q <= real_lower[8:7];
    imag_carry_q <= imag_lower[8:7];
    real_upper_q <= UPPER_WIDTH'($signed(real_low_q[WIDTH+1:7])) + UPPER_WIDTH'($signed(real_high_q[PRODUCT_WIDTH:7]));
    imag_upper_q <= UPPER_WIDTH'($signed(imag_low_q[WIDTH+1:7])) + UPPER_WIDTH'($signed(imag_high_q[PRODUCT_WIDTH:7]));
  end

  // carry
  assign real_total = real_upper_q + UPPER_WIDTH'(real_carry_q);
  assign imag_total = imag_upper_q + UPPER_WIDTH'(imag_carry_q);

  always_ff @(posedge clk) begin
    out_re <= real_total[WIDTH:0];
    out_im <= imag_total[WIDTH:0];
  end

endmodule
