// Twiddle multiplier behind a pair of butterfly stages, for a sub-transform of
// 4 * 2**TABLE_BITS points. Position s = k1 (N/2) + k2 (N/4) + n3 of each block takes
// W_N ** (n3 (k1 + 2 k2)). The table holds the quarter W_N ** (N/4 + m), so exponent
// (N/4) q + m reads word m and turns it by (-j) ** (q - 1); the read is issued three
// steps ahead of the sample, which the table returns two steps later.
module fft_twiddle_multiplier #(
  parameter int WIDTH = 16,
  parameter int TABLE_BITS = 9,
  parameter int LAG = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic signed [WIDTH-1:0] x_re,
  input  logic signed [WIDTH-1:0] x_im,
  output logic [TABLE_BITS-1:0]   table_address,
  input  logic [31:0]             table_data,
  output logic signed [WIDTH-1:0] y_re,
  output logic signed [WIDTH-1:0] y_im
);

  // The counter runs four steps ahead of the frame position of x
  localparam int POSITION_BITS = TABLE_BITS + 2;
  localparam logic [POSITION_BITS-1:0] START = POSITION_BITS'(4 - LAG);

  logic [POSITION_BITS-1:0] position;
  logic [TABLE_BITS-1:0]    n3;
  logic [POSITION_BITS-1:0] exponent;
  logic [1:0]               turn;
  logic [1:0]               turn_read;
  logic [1:0]               turn_data;
  logic                     swap;
  logic [3:0]               negate;
  logic [3:0][16:0]         part;
  logic [3:0][7:0]          one;
  logic [3:0][7:0]          two;
  logic [3:0][7:0]          negative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= START;
    end else begin
      position <= position + 1'b1;
    end
  end

  // Exponent n3 (k1 + 2 k2), with k1 the top position bit and k2 the next
  assign n3 = position[TABLE_BITS-1:0];
  assign exponent = (position[TABLE_BITS+1] ? POSITION_BITS'(n3) : '0) + (position[TABLE_BITS] ? {n3, 1'b0} : '0);

  always_ff @(posedge clk) begin
    table_address <= exponent[TABLE_BITS-1:0];
    turn <= exponent[TABLE_BITS+1:TABLE_BITS] - 2'd1;
  end

  // Quarter turns follow the table data. (-j) ** turn takes the parts to (re, im),
  // (im, -re), (-re, -im) or (-im, re).
  always_ff @(posedge clk) begin
    turn_read <= turn;
    turn_data <= turn_read;
  end

  // The four products take x_re t_re, x_im (-t_im), x_re t_im and x_im t_re. Each part
  // gets a zero below bit 0, which the lowest digit reads.
  assign swap = turn_data[0];
  assign negate[0] = turn_data[1];
  assign negate[1] = !(turn_data[1] ^ turn_data[0]);
  assign negate[2] = turn_data[1] ^ turn_data[0];
  assign negate[3] = turn_data[1];
  assign part[0] = {swap ? table_data[31:16] : table_data[15:0], 1'b0};
  assign part[1] = {swap ? table_data[15:0] : table_data[31:16], 1'b0};
  assign part[2] = part[1];
  assign part[3] = part[0];

  // Radix-4 Booth digits of the turned parts, one copy for each product to keep the loads
  // of a register to one row. Negating a part negates each digit, which needs no carry.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 8; k++) begin
        one[p][k] <= part[p][2*k+1] ^ part[p][2*k];
        two[p][k] <= part[p][2*k+2] ? !part[p][2*k+1] && !part[p][2*k] : part[p][2*k+1] && part[p][2*k];
        negative[p][k] <= part[p][2*k+2] ^ negate[p];
      end
    end
  end

  complex_multiplier #(
    .WIDTH (WIDTH)
  ) u_product (
    .clk      (clk),
    .x_re     (x_re),
    .x_im     (x_im),
    .one      (one),
    .two      (two),
    .negative (negative),
    .y_re     (y_re),
    .y_im     (y_im)
  );

endmodule
