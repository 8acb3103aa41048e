// 32-bit wrapping event counter, split into two 16-bit halves.
module sweep_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        count_enable,
  output logic [31:0] count
);

  logic [15:0] low;
  logic [15:0] high;
  logic        low_full;

  // The carry into the upper half comes from a flop that is set when the lower
  // half reaches all ones, so no adder is wider than 16 bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low <= '0;
      high <= '0;
      low_full <= 1'b0;
    end else if (count_enable) begin
      low <= low + 16'd1;
      low_full <= (low == 16'hfffe);
      if (low_full) begin
        high <= high + 16'd1;
      end
    end
  end

  assign count = {high, low};

  carry_flag_matches: assert property (@(posedge clk) disable iff (!rst_n) low_full == (low == 16'hffff))
    else $error("%m: carry flag out of step with the lower half");

endmodule
