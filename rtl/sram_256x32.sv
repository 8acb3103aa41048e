// 256 x 32 two-port memory: port 0 reads or writes, port 1 reads.
// Read data is registered at the macro one edge after the access.
module sram_256x32 (
  input  logic        clk0,
  input  logic        read0,
  input  logic        write0,
  input  logic [7:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0,
  input  logic        clk1,
  input  logic        read1,
  input  logic [7:0]  addr1,
  output logic [31:0] rdata1
);

  logic [31:0] dout0;
  logic [31:0] dout1;
  logic        read0_q;
  logic        read1_q;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk0),
    .csb0   (~(read0 | write0)),
    .web0   (~write0),
    .wmask0 (4'hf),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (dout0),
    .clk1   (clk1),
    .csb1   (~read1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  // The macro drives its outputs only after the falling edge that follows a read,
  // so each output register loads in the one cycle after its port read.
  always_ff @(posedge clk0) begin
    read0_q <= read0 & ~write0;
  end

  always_ff @(posedge clk0) begin
    if (read0_q) begin
      rdata0 <= dout0;
    end
  end

  always_ff @(posedge clk1) begin
    read1_q <= read1;
  end

  always_ff @(posedge clk1) begin
    if (read1_q) begin
      rdata1 <= dout1;
    end
  end

  // Port 0 never writes the word that port 1 reads in the same cycle
  no_write_under_read: assert property (@(posedge clk1) !(write0 && read1 && addr0 == addr1))
    else $error("%m: port 0 writes the address that port 1 reads");

endmodule
