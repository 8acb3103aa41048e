// Twiddle multiplier of the last butterfly pair, W_8 ** (n3 (k1 + 2 k2)) with n3 = 0 or 1.
// W_8 ** 1 and W_8 ** 3 are multiples of 1 - j and -1 - j, so the sample is first turned by
// sums and differences and then scaled by 23,170 / 32,768 (rounded half up); W_8 ** 0 and
// W_8 ** 2 only turn it. Every result saturates, as the general multiplier's do.
module fft_multiplier_eighth #(
  parameter int WIDTH = 16,
  parameter int LAG = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic signed [WIDTH-1:0] x_re,
  input  logic signed [WIDTH-1:0] x_im,
  output logic signed [WIDTH-1:0] y_re,
  output logic signed [WIDTH-1:0] y_im
);

  localparam logic [2:0] START = 3'(-LAG);
  localparam int TURNED_WIDTH = WIDTH + 2;
  localparam logic signed [TURNED_WIDTH-1:0] LARGEST = TURNED_WIDTH'(2 ** (WIDTH - 1) - 1);
  localparam logic signed [TURNED_WIDTH-1:0] SMALLEST = TURNED_WIDTH'(-(2 ** (WIDTH - 1)));

  logic [2:0]                      position;
  logic [1:0]                      exponent;
  logic signed [TURNED_WIDTH-1:0]  turned_re;
  logic signed [TURNED_WIDTH-1:0]  turned_im;
  logic                            scale;
  logic [16:0]                     below_re;
  logic [16:0]                     below_im;
  logic signed [TURNED_WIDTH-1:0]  above_re;
  logic signed [TURNED_WIDTH-1:0]  above_im;
  logic signed [TURNED_WIDTH-1:0]  high_re;
  logic signed [TURNED_WIDTH-1:0]  high_im;
  logic signed [3:0]               carry_re;
  logic signed [3:0]               carry_im;
  logic signed [TURNED_WIDTH-1:0]  rounded_re;
  logic signed [TURNED_WIDTH-1:0]  rounded_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= START;
    end else begin
      position <= position + 1'b1;
    end
  end

  // n3 = position[0], k2 = position[1], k1 = position[2]
  assign exponent = position[0] ? {position[1], position[2]} : 2'd0;

  // Step 1: turn
  always_ff @(posedge clk) begin
    scale <= exponent[0];
    case (exponent)
      2'd0: begin
        turned_re <= x_re;
        turned_im <= x_im;
      end
      2'd1: begin
        turned_re <= x_re + x_im;
        turned_im <= x_im - x_re;
      end
      2'd2: begin
        turned_re <= x_im;
        turned_im <= -x_re;
      end
      default: begin
        turned_re <= x_im - x_re;
        turned_im <= -x_re - x_im;
      end
    endcase
  end

  // Step 2: (23,170 v + 2**14) / 2**15 = (11,585 v + 2**13) / 2**14, with
  // 11,585 = 2**13 + 2**11 + 2**10 + 2**8 + 2**6 + 1, added below and above bit 14 apart
  assign below_re = {3'b0, turned_re[0], 13'b0} + {3'b0, turned_re[2:0], 11'b0} + {3'b0, turned_re[3:0], 10'b0}
                  + {3'b0, turned_re[5:0], 8'b0} + {3'b0, turned_re[7:0], 6'b0} + {3'b0, turned_re[13:0]} + 17'd8192;
  assign below_im = {3'b0, turned_im[0], 13'b0} + {3'b0, turned_im[2:0], 11'b0} + {3'b0, turned_im[3:0], 10'b0}
                  + {3'b0, turned_im[5:0], 8'b0} + {3'b0, turned_im[7:0], 6'b0} + {3'b0, turned_im[13:0]} + 17'd8192;
  assign above_re = (turned_re >>> 1) + (turned_re >>> 3) + (turned_re >>> 4) + (turned_re >>> 6) + (turned_re >>> 8) + (turned_re >>> 14);
  assign above_im = (turned_im >>> 1) + (turned_im >>> 3) + (turned_im >>> 4) + (turned_im >>> 6) + (turned_im >>> 8) + (turned_im >>> 14);

  always_ff @(posedge clk) begin
    if (scale) begin
      high_re <= above_re;
      high_im <= above_im;
      carry_re <= {1'b0, below_re[16:14]};
      carry_im <= {1'b0, below_im[16:14]};
    end else begin
      high_re <= turned_re;
      high_im <= turned_im;
      carry_re <= 4'sd0;
      carry_im <= 4'sd0;
    end
  end

  // Step 3: carry and saturation
  assign rounded_re = high_re + carry_re;
  assign rounded_im = high_im + carry_im;

  always_ff @(posedge clk) begin
    if (rounded_re > LARGEST) begin
      y_re <= LARGEST[WIDTH-1:0];
    end else if (rounded_re < SMALLEST) begin
      y_re <= SMALLEST[WIDTH-1:0];
    end else begin
      y_re <= rounded_re[WIDTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rounded_im > LARGEST) begin
      y_im <= LARGEST[WIDTH-1:0];
    end else if (rounded_im < SMALLEST) begin
      y_im <= SMALLEST[WIDTH-1:0];
    end else begin
      y_im <= rounded_im[WIDTH-1:0];
    end
  end

endmodule
