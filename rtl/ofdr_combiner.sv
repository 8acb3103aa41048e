// Polarization-diversity OFDR combiner: top level.
module ofdr_combiner #(
  parameter int SAMPLE_WIDTH = 16
) (
  // west: samples and sample clock
  input  logic        clk_sample,
  input  logic        rst_sample_n,
  input  logic [13:0] in_sample_a,
  input  logic [13:0] in_sample_b,
  input  logic [15:0] in_phase,
  input  logic [3:0]  in_delay,
  input  logic        in_sweep_start,

  // east: output stream
  output logic [31:0] out_data,
  output logic        out_valid,
  output logic        out_last,
  input  logic        out_ready,

  // north: AHB-Lite
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // south: scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

endmodule
