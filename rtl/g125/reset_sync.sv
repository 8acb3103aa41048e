// Reset synchronizer: asserts at once, releases on the second clock edge.
// In scan mode the raw reset is used so that the tester controls it directly.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_out_n = scan_mode ? rst_in_n : stage2;

endmodule

// Release stage of one unit's reset: asserts with the synchronizer's output and releases one
// clock edge after it. In scan mode the synchronizer's bypass passes straight through.
module reset_release (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic held;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      held <= 1'b0;
    end else begin
      held <= 1'b1;
    end
  end

  assign rst_out_n = scan_mode ? rst_in_n : held;

endmodule
