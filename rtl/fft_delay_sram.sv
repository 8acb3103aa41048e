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

  logic signed [15:0] wide_re;
  logic signed [15:0] wide_im;
  logic [31:0]        word;

  // Word layout of the memories: real part in bits 15:0, imaginary part in 31:16
  assign wide_re = feed_re;
  assign wide_im = feed_im;

  always_ff @(posedge clk) begin
    write_data <= {wide_im, wide_re};
  end

  // A word fed in step n is written in step n + 1. The read address leads the write
  // address by 3, so that word is read in step n + DELAY - 2 and is on read_data in
  // step n + DELAY, and port 0 never writes the word that port 1 reads.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address <= DELAY_BITS'(3);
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
      assign word = bank[1] ? read_data[1] : read_data[0];
    end else begin : g_one_bank
      assign write = 1'b1;
      assign read = 1'b1;
      assign word = read_data[0];
    end
  endgenerate

  assign delay_re = word[WIDTH-1:0];
  assign delay_im = word[16 +: WIDTH];

endmodule
