`timescale 1ps/1ps
// Bench model of the two-flop synchronizer with random arrival skew.
// The first stage takes a change only once it is older than a skew drawn anew
// for every change, so each bit settles on the second or the third edge, as a
// metastable first stage or a slow crossing path would make it in silicon.
module synchronizer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  localparam int SKEW_PS = 3000;

  logic [WIDTH-1:0] stage1;

  for (genvar i = 0; i < WIDTH; i++) begin : bits
    realtime changed_at = 0;
    realtime skew = 0;
    logic    previous = 1'b0;

    always @(posedge async_in[i] or negedge async_in[i]) begin
      previous = ~async_in[i];
      changed_at = $realtime;
      skew = $urandom_range(SKEW_PS, 0);
    end

    always @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1[i] <= 1'b0;
        sync_out[i] <= 1'b0;
      end else begin
        stage1[i] <= ($realtime - changed_at < skew) ? previous : async_in[i];
        sync_out[i] <= stage1[i];
      end
    end
  end

endmodule
