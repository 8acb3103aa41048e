// Phase reference register, loaded only through ref_update, with the fade-hold level beside it.
module estimator_reference (
  input  logic               clk,
  input  logic               ref_update,
  input  logic signed [15:0] next_re,
  input  logic signed [15:0] next_im,
  input  logic               level_load,
  input  logic [7:0]         next_level,
  output logic signed [15:0] ref_re,
  output logic signed [15:0] ref_im
);

  // Nothing reads the level in this revision. The fade-hold respin compares it with its floor and
  // gates ref_update, so the register is kept to give that change its flops.
  (* keep *) logic [7:0] cross_level;

  always_ff @(posedge clk) begin
    if (ref_update) begin
      ref_re <= next_re;
      ref_im <= next_im;
    end
  end

  always_ff @(posedge clk) begin
    if (level_load) begin
      cross_level <= next_level;
    end
  end

endmodule
