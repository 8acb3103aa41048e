// Delay line of 64 to 1,024 words in one two-port memory or in two of them.
module fft_delay_sram #(
  parameter int WIDTH = 16,
  parameter int DELAY_BITS = 8,
  parameter int BANKS = 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic signed [WIDTH-1:0]     feed_re,
  input  logic signed [WIDTH-1:0]     feed_im,
  output logic signed [WIDTH-1:0]     delay_re,
  output logic signed [WIDTH-1:0]     delay_im,
  output logic [BANKS-1:0]            write,
  output logic [BANKS-1:0]            read,
  output logic [DELAY_BITS-1:0]       write_address,
  output logic [DELAY_BITS-1:0]       read_address,
  output logic [31:0]                 write_data,
  input  logic [BANKS-1:0][31:0]      read_data
);

  // Two banks take a register behind their select, so their reads start a step earlier
  localparam int READ_LEAD = BANKS == 2 ? 4 : 3;

  logic signed [15:0]  wide_re;
  logic signed [15:0]  wide_im;
  logic [2*WIDTH-1:0]  word;

  // Word layout of the memories: real part in bits 15:0, imaginary part in 31:16
  assign wide_re = feed_re;
  assign wide_im = feed_im;

  always_ff @(posedge clk) begin
    write_data <= {wide_im, wide_re};
  end

  // A word fed in step n is written in step n + 1. The read address leads the write
  // address by READ_LEAD, so that word is read in step n + DELAY + 1 - READ_LEAD and
  // reaches delay_re and delay_im in step n + DELAY, and port 0 never writes the word that
  // port 1 reads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address <= DELAY_BITS'(READ_LEAD);
    end else begin
      write_address <= write_address + 1'b1;
      read_address <= read_address + 1'b1;
    end
  end

  generate
    if (BANKS == 2) begin : g_two_banks
      logic [1:0] bank;

      // Bank of each read, kept until its data arrives
      always_ff @(posedge clk) begin
        bank <= {bank[0], read_address[DELAY_BITS-1]};
      end

      assign write = {write_address[DELAY_BITS-1], ~write_address[DELAY_BITS-1]};
      assign read = {read_address[DELAY_BITS-1], ~read_address[DELAY_BITS-1]};

      // The selected word is registered, so that the butterfly adders start from a flop
      always_ff @(posedge clk) begin
        if (bank[1]) begin
          word <= {read_data[1][16 +: WIDTH], read_data[1][WIDTH-1:0]};
        end else begin
          word <= {read_data[0][16 +: WIDTH], read_data[0][WIDTH-1:0]};
        end
      end
    end else begin : g_one_bank
      assign write = 1'b1;
      assign read = 1'b1;
      assign word = {read_data[0][16 +: WIDTH], read_data[0][WIDTH-1:0]};
    end
  endgenerate

  assign delay_re = word[WIDTH-1:0];
  assign delay_im = word[2*WIDTH-1:WIDTH];

endmodule
