// Bit-reversed to natural order in four banks, releasing Z[k] with Z[2048 - k].
// Bins 0 to 1,023 live in banks 0 and 1 and bins 1,024 to 2,047 in banks 2 and 3. The
// lower half is read in ascending order from the last write of a sweep, the upper half in
// descending order one step later, and the next sweep writes each half in place into the
// words just read, so each half's address map alternates from sweep to sweep.
module reorder #(
  parameter int SAMPLE_WIDTH = 16
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           advance,

  // bins from the FFT, in bit-reversed order
  input  logic                           fft_valid,
  input  logic                           fft_first,
  input  logic [1:0]                     fft_tag,
  input  logic signed [SAMPLE_WIDTH-1:0] fft_re,
  input  logic signed [SAMPLE_WIDTH-1:0] fft_im,

  // pairs towards the unpack stage
  output logic                           pair_valid,
  output logic                           pair_first,
  output logic                           pair_last,
  output logic [1:0]                     pair_tag,
  output logic signed [SAMPLE_WIDTH-1:0] z_re,
  output logic signed [SAMPLE_WIDTH-1:0] z_im,
  output logic signed [SAMPLE_WIDTH-1:0] y_re,
  output logic signed [SAMPLE_WIDTH-1:0] y_im
);

  localparam int WIDTH = SAMPLE_WIDTH;

  logic               gated_clk;
  logic signed [15:0] word_re;
  logic signed [15:0] word_im;
  logic [10:0]        write_position;
  logic [10:0]        read_position;
  logic               write_parity;
  logic [1:0]         write_tag;
  logic               write_valid;
  logic               read_parity;
  logic [1:0]         read_tag;
  logic               read_valid;
  logic [9:0]         written;
  logic [9:0]         written_reversed;
  logic [9:0]         lower_write_location;
  logic [9:0]         upper_write_location;
  logic               lower_write;
  logic               upper_write;
  logic [9:0]         lower_bin;
  logic [9:0]         lower_bin_reversed;
  logic [9:0]         upper_step;
  logic [9:0]         upper_step_reversed;
  logic [9:0]         lower_read_location;
  logic [9:0]         upper_read_location;
  logic               lower_read;
  logic               upper_read;
  logic [3:0]         bank_write;
  logic [3:0]         bank_read;
  logic [3:0][31:0]   bank_data;
  logic [1:0]         active;
  logic [1:0]         first_pair;
  logic [1:0]         last_pair;
  logic [1:0]         lower_bank;
  logic [1:0]         upper_bank;
  logic [31:0]        lower_word;
  logic [31:0]        upper_word;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Input register, sign-extended to the memory word
  always_ff @(posedge gated_clk) begin
    word_re <= fft_re;
    word_im <= fft_im;
  end

  // write_position is the output position t of the registered bin, and read_position runs
  // one ahead; both restart with each sweep
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_position <= 11'd0;
      read_position <= 11'd1;
    end else if (fft_first) begin
      write_position <= 11'd0;
      read_position <= 11'd1;
    end else begin
      write_position <= write_position + 1'b1;
      read_position <= read_position + 1'b1;
    end
  end

  // Sweep being written
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_parity <= 1'b0;
      write_tag <= 2'b00;
      write_valid <= 1'b0;
    end else if (fft_first) begin
      write_parity <= ~write_parity;
      write_tag <= fft_tag;
      write_valid <= fft_valid;
    end
  end

  // Sweep being read, taken at its first read
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_parity <= 1'b0;
      read_tag <= 2'b00;
      read_valid <= 1'b0;
    end else if (read_position == 11'd2047) begin
      read_parity <= write_parity;
      read_tag <= write_tag;
      read_valid <= write_valid;
    end
  end

  // Writes: position t = 2u + half carries bin reverse(u) of its half. Sweeps of parity 0
  // store bin b of the lower half at location b and of the upper half (bin 1,024 + b) at b;
  // sweeps of parity 1 at reverse(b) and at ~reverse(b).
  assign written = write_position[10:1];

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      written_reversed[i] = written[9 - i];
    end
  end

  assign lower_write_location = write_parity ? written : written_reversed;
  assign upper_write_location = write_parity ? ~written : written_reversed;
  assign lower_write = write_valid & ~write_position[0];
  assign upper_write = write_valid & write_position[0];

  // Reads: bin k of the lower half at read_position k, and bin 2,048 - k of the upper half
  // at write_position k - 1, for k = 1 to 1,023
  assign lower_bin = read_position[9:0];
  assign upper_step = write_position[9:0];

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      lower_bin_reversed[i] = lower_bin[9 - i];
      upper_step_reversed[i] = upper_step[9 - i];
    end
  end

  assign lower_read_location = read_parity ? lower_bin_reversed : lower_bin;
  assign upper_read_location = read_parity ? upper_step_reversed : ~upper_step;
  assign lower_read = read_valid & ~read_position[10];
  assign upper_read = read_valid & ~write_position[10] & (upper_step != 10'd1023);

  // Banks
  assign bank_write[0] = lower_write & ~lower_write_location[9];
  assign bank_write[1] = lower_write & lower_write_location[9];
  assign bank_write[2] = upper_write & ~upper_write_location[9];
  assign bank_write[3] = upper_write & upper_write_location[9];
  assign bank_read[0] = lower_read & ~lower_read_location[9];
  assign bank_read[1] = lower_read & lower_read_location[9];
  assign bank_read[2] = upper_read & ~upper_read_location[9];
  assign bank_read[3] = upper_read & upper_read_location[9];

  sram_512x32 u_bank0 (
    .clk0   (gated_clk),
    .read0  (1'b0),
    .write0 (bank_write[0]),
    .addr0  (lower_write_location[8:0]),
    .wdata0 ({word_im, word_re}),
    .rdata0 (),
    .clk1   (gated_clk),
    .read1  (bank_read[0]),
    .addr1  (lower_read_location[8:0]),
    .rdata1 (bank_data[0])
  );

  sram_512x32 u_bank1 (
    .clk0   (gated_clk),
    .read0  (1'b0),
    .write0 (bank_write[1]),
    .addr0  (lower_write_location[8:0]),
    .wdata0 ({word_im, word_re}),
    .rdata0 (),
    .clk1   (gated_clk),
    .read1  (bank_read[1]),
    .addr1  (lower_read_location[8:0]),
    .rdata1 (bank_data[1])
  );

  sram_512x32 u_bank2 (
    .clk0   (gated_clk),
    .read0  (1'b0),
    .write0 (bank_write[2]),
    .addr0  (upper_write_location[8:0]),
    .wdata0 ({word_im, word_re}),
    .rdata0 (),
    .clk1   (gated_clk),
    .read1  (bank_read[2]),
    .addr1  (upper_read_location[8:0]),
    .rdata1 (bank_data[2])
  );

  sram_512x32 u_bank3 (
    .clk0   (gated_clk),
    .read0  (1'b0),
    .write0 (bank_write[3]),
    .addr0  (upper_write_location[8:0]),
    .wdata0 ({word_im, word_re}),
    .rdata0 (),
    .clk1   (gated_clk),
    .read1  (bank_read[3]),
    .addr1  (upper_read_location[8:0]),
    .rdata1 (bank_data[3])
  );

  // Read control follows the data through the two-step read
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 2'b00;
    end else begin
      active <= {active[0], lower_read};
    end
  end

  always_ff @(posedge gated_clk) begin
    first_pair <= {first_pair[0], lower_bin == 10'd0};
    last_pair <= {last_pair[0], lower_bin == 10'd1023};
    lower_bank <= {lower_bank[0], lower_read_location[9]};
    upper_bank <= {upper_bank[0], upper_read_location[9]};
  end

  assign lower_word = lower_bank[1] ? bank_data[1] : bank_data[0];
  assign upper_word = upper_bank[1] ? bank_data[3] : bank_data[2];

  // Pair registers; bin 0 is its own partner
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      pair_last <= 1'b0;
      pair_tag <= 2'b00;
    end else begin
      pair_valid <= active[1];
      pair_first <= active[1] & first_pair[1];
      pair_last <= active[1] & last_pair[1];
      if (active[1]) begin
        pair_tag <= read_tag;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (active[1]) begin
      z_re <= lower_word[WIDTH-1:0];
      z_im <= lower_word[16 +: WIDTH];
      if (first_pair[1]) begin
        y_re <= lower_word[WIDTH-1:0];
        y_im <= lower_word[16 +: WIDTH];
      end else begin
        y_re <= upper_word[WIDTH-1:0];
        y_im <= upper_word[16 +: WIDTH];
      end
    end
  end

endmodule
