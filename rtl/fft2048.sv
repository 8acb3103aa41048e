// 2,048-point radix-2^2 single-path delay feedback FFT of re + j im, decimation in frequency.
// Eleven butterfly stages with delays of 1,024 down to 1 words halve their results, and a
// twiddle multiplier follows every second stage. The unit steps only at the end of cycles
// with advance high, and a frame's bins leave in bit-reversed order from LATENCY steps
// after the next frame began, with the frame's tag.
module fft2048 #(
  parameter int SAMPLE_WIDTH = 16
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // resampler stream
  input  logic                           advance,
  input  logic                           first,
  input  logic [1:0]                     tag,
  input  logic signed [SAMPLE_WIDTH-1:0] re,
  input  logic signed [SAMPLE_WIDTH-1:0] im,

  // twiddle table port 0, on hclk
  input  logic                           hclk,
  input  logic                           tw_read,
  input  logic                           tw_write,
  input  logic [8:0]                     tw_addr,
  input  logic [31:0]                    tw_wdata,
  output logic [31:0]                    tw_rdata,

  // bins towards the reorder
  output logic                           out_valid,
  output logic                           out_first,
  output logic [1:0]                     out_tag,
  output logic signed [SAMPLE_WIDTH-1:0] out_re,
  output logic signed [SAMPLE_WIDTH-1:0] out_im
);

  localparam int WIDTH = SAMPLE_WIDTH;
  localparam int MULTIPLIER_STEPS = 3;

  // Steps from the FFT input to the register that feeds each unit
  localparam int LAG_STAGE1 = 1;
  localparam int LAG_STAGE2 = LAG_STAGE1 + 1024 + 1;
  localparam int LAG_TWIDDLE2048 = LAG_STAGE2 + 512 + 1;
  localparam int LAG_STAGE3 = LAG_TWIDDLE2048 + MULTIPLIER_STEPS;
  localparam int LAG_STAGE4 = LAG_STAGE3 + 256 + 1;
  localparam int LAG_TWIDDLE512 = LAG_STAGE4 + 128 + 1;
  localparam int LAG_STAGE5 = LAG_TWIDDLE512 + MULTIPLIER_STEPS;
  localparam int LAG_STAGE6 = LAG_STAGE5 + 64 + 1;
  localparam int LAG_TWIDDLE128 = LAG_STAGE6 + 32 + 1;
  localparam int LAG_STAGE7 = LAG_TWIDDLE128 + MULTIPLIER_STEPS;
  localparam int LAG_STAGE8 = LAG_STAGE7 + 16 + 1;
  localparam int LAG_TWIDDLE32 = LAG_STAGE8 + 8 + 1;
  localparam int LAG_STAGE9 = LAG_TWIDDLE32 + MULTIPLIER_STEPS;
  localparam int LAG_STAGE10 = LAG_STAGE9 + 4 + 1;
  localparam int LAG_TWIDDLE8 = LAG_STAGE10 + 2 + 1;
  localparam int LAG_STAGE11 = LAG_TWIDDLE8 + MULTIPLIER_STEPS;
  localparam int LAG_OUTPUT = LAG_STAGE11 + 1 + 1;
  localparam int LATENCY = LAG_OUTPUT - 2048;

  logic                    gated_clk;
  logic signed [WIDTH-1:0] x_re;
  logic signed [WIDTH-1:0] x_im;
  logic [1:0]              frame_tag;
  logic [1:0]              previous_tag;
  logic                    frame_entered;
  logic                    previous_entered;
  logic [10:0]             output_position;

  logic signed [WIDTH-1:0] stage1_re, stage1_im, feed1_re, feed1_im, delay1_re, delay1_im;
  logic signed [WIDTH-1:0] stage2_re, stage2_im, feed2_re, feed2_im, delay2_re, delay2_im;
  logic signed [WIDTH-1:0] stage3_re, stage3_im, feed3_re, feed3_im, delay3_re, delay3_im;
  logic signed [WIDTH-1:0] stage4_re, stage4_im, feed4_re, feed4_im, delay4_re, delay4_im;
  logic signed [WIDTH-1:0] stage5_re, stage5_im, feed5_re, feed5_im, delay5_re, delay5_im;
  logic signed [WIDTH-1:0] stage6_re, stage6_im, feed6_re, feed6_im, delay6_re, delay6_im;
  logic signed [WIDTH-1:0] stage7_re, stage7_im, feed7_re, feed7_im, delay7_re, delay7_im;
  logic signed [WIDTH-1:0] stage8_re, stage8_im, feed8_re, feed8_im, delay8_re, delay8_im;
  logic signed [WIDTH-1:0] stage9_re, stage9_im, feed9_re, feed9_im, delay9_re, delay9_im;
  logic signed [WIDTH-1:0] stage10_re, stage10_im, feed10_re, feed10_im, delay10_re, delay10_im;
  logic signed [WIDTH-1:0] feed11_re, feed11_im, delay11_re, delay11_im;
  logic signed [WIDTH-1:0] twiddled2048_re, twiddled2048_im;
  logic signed [WIDTH-1:0] twiddled512_re, twiddled512_im;
  logic signed [WIDTH-1:0] twiddled128_re, twiddled128_im;
  logic signed [WIDTH-1:0] twiddled32_re, twiddled32_im;
  logic signed [WIDTH-1:0] twiddled8_re, twiddled8_im;

  logic [1:0]       delay1_write;
  logic [1:0]       delay1_read;
  logic [9:0]       delay1_write_address;
  logic [9:0]       delay1_read_address;
  logic [31:0]      delay1_write_data;
  logic [1:0][31:0] delay1_read_data;
  logic             delay2_write;
  logic             delay2_read;
  logic [8:0]       delay2_write_address;
  logic [8:0]       delay2_read_address;
  logic [31:0]      delay2_write_data;
  logic [31:0]      delay2_read_data;
  logic             delay3_write;
  logic             delay3_read;
  logic [7:0]       delay3_write_address;
  logic [7:0]       delay3_read_address;
  logic [31:0]      delay3_write_data;
  logic [31:0]      delay3_read_data;
  logic             delay4_write;
  logic             delay4_read;
  logic [6:0]       delay4_write_address;
  logic [6:0]       delay4_read_address;
  logic [31:0]      delay4_write_data;
  logic [31:0]      delay4_read_data;
  logic             delay5_write;
  logic             delay5_read;
  logic [5:0]       delay5_write_address;
  logic [5:0]       delay5_read_address;
  logic [31:0]      delay5_write_data;
  logic [31:0]      delay5_read_data;
  logic [8:0]       twiddle2048_address;
  logic [31:0]      twiddle2048_data;
  logic [6:0]       twiddle512_address;
  logic [31:0]      twiddle512_data;
  logic [4:0]       twiddle128_address;
  logic [31:0]      twiddle128_data;
  logic [2:0]       twiddle32_address;
  logic [31:0]      twiddle32_data;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Input register
  always_ff @(posedge gated_clk) begin
    x_re <= re;
    x_im <= im;
  end

  // Frame tags: the frame in the input and the one before it, whose bins leave next
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_tag <= 2'b00;
      previous_tag <= 2'b00;
      frame_entered <= 1'b0;
      previous_entered <= 1'b0;
    end else if (first) begin
      frame_tag <= tag;
      previous_tag <= frame_tag;
      frame_entered <= 1'b1;
      previous_entered <= frame_entered;
    end
  end

  // Stage 1: 1,024 words in two memories. The -j turns of stages 2, 4, 6, 8 and 10 and
  // that of W_8 ** 2 are made in the register of the stage before (TURN_NEXT).
  fft_stage_sdf #(
    .WIDTH      (WIDTH),
    .DELAY_BITS (10),
    .ROTATE     (1'b0),
    .TURN_NEXT  (1'b1),
    .LAG        (LAG_STAGE1)
  ) u_stage1 (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .x_re     (x_re),
    .x_im     (x_im),
    .delay_re (delay1_re),
    .delay_im (delay1_im),
    .feed_re  (feed1_re),
    .feed_im  (feed1_im),
    .y_re     (stage1_re),
    .y_im     (stage1_im)
  );

  fft_delay_sram #(
    .WIDTH      (WIDTH),
    .DELAY_BITS (10),
    .BANKS      (2)
  ) u_delay1 (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .feed_re       (feed1_re),
    .feed_im       (feed1_im),
    .delay_re      (delay1_re),
    .delay_im      (delay1_im),
    .write         (delay1_write),
    .read          (delay1_read),
    .write_address (delay1_write_address),
    .read_address  (delay1_read_address),
    .write_data    (delay1_write_data),
    .read_data     (delay1_read_data)
  );

  sram_512x32 u_delay1_lower (
    .clk0   (gated_clk),
    .read0  (1'b0),
    .write0 (delay1_write[0]),
    .addr0  (delay1_write_address[8:0]),
    .wdata0 (delay1_write_data),
    .rdata0 (),
    .clk1   (gated_clk),
    .read1  (delay1_read[0]),
    .addr1  (delay1_read_address[8:0]),
    .rdata1 (delay1_read_data[0])
  );

  sram_512x32 u_delay1_upper (
    .clk0   (gated_clk),
    .read0  (1'b0),
    .write0 (delay1_write[1]),
    .addr0  (delay1_write_address[8:0]),
    .wdata0 (delay1_write_data),
    .rdata0 (),
    .clk1   (gated_clk),
    .read1  (delay1_read[1]),
    .addr1  (delay1_read_address[8:0]),
    .rdata1 (delay1_read_data[1])
  );

  // Stage 2: 512 words
  fft_stage_sdf #(
    .WIDTH      (WIDTH),
    .DELAY_BITS (9),
    .ROTATE     (1'b1),
    .TURN_NEXT  (1'b0),
    .LAG        (LAG_STAGE2)
  ) u_stage2 (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .x_re     (stage1_re),
    .x_im     (stage1_im),
    .delay_re (delay2_re),
    .delay_im (delay2_im),
    .feed_re  (feed2_re),
    .feed_im  (feed2_im),
    .y_re     (stage2_re),
    .y_im     (stage2_im)
  );

  fft_delay_sram #(
    .WIDTH      (WIDTH),
    .DELAY_BITS (9),
    .BANKS      (1)
  ) u_delay2_control (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .feed_re       (feed2_re),
    .feed_im       (feed2_im),
    .delay_re      (delay2_re),
    .delay_im      (delay2_im),
    .write         (delay2_write),
    .read          (delay2_read),
    .write_address (delay2_write_address),
    .read_address  (delay2_read_address),
    .write_data    (delay2_write_data),
    .read_data     (delay2_read_data)
  );

  sram_512x32 u_delay2 (
    .clk0   (gated_clk),
    .read0  (1'b0),
    .write0 (delay2_write),
    .addr0  (delay2_write_address),
    .wdata0 (delay2_write_data),
    .rdata0 (),
    .clk1   (gated_clk),
    .read1  (delay2_read),
    .addr1  (delay2_read_address),
    .rdata1 (delay2_read_data)
  );

  // Twiddle W_2048 from the table that software loads
  fft_twiddle_multiplier #(
    .WIDTH      (WIDTH),
    .TABLE_BITS (9),
    .LAG        (LAG_TWIDDLE2048)
  ) u_twiddle2048 (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .x_re          (stage2_re),
    .x_im          (stage2_im),
    .table_address (twiddle2048_address),
    .table_data    (twiddle2048_data),
    .y_re          (twiddled2048_re),
    .y_im          (twiddled2048_im)
  );

  sram_512x32 u_twiddle (
    .clk0   (hclk),
    .read0  (tw_read),
    .write0 (tw_write),
    .addr0  (tw_addr),
    .wdata0 (tw_wdata),
    .rdata0 (tw_rdata),
    .clk1   (gated_clk),
    .read1  (1'b1),
    .addr1  (twiddle2048_address),
    .rdata1 (twiddle2048_data)
  );

  // Stage 3: 256 words
  fft_stage_sdf #(
    .WIDTH      (WIDTH),
    .DELAY_BITS (8),
    .ROTATE     (1'b0),
    .TURN_NEXT  (1'b1),
    .LAG        (LAG_STAGE3)
  ) u_stage3 (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .x_re     (twiddled2048_re),
    .x_im     (twiddled2048_im),
    .delay_re (delay3_re),
    .delay_im (delay3_im),
    .feed_re  (feed3_re),
    .feed_im  (feed3_im),
    .y_re     (stage3_re),
    .y_im     (stage3_im)
  );

  fft_delay_sram #(
    .WIDTH      (WIDTH),
    .DELAY_BITS (8),
    .BANKS      (1)
  ) u_delay3_control (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .feed_re       (feed3_re),
    .feed_im       (feed3_im),
    .delay_re      (delay3_re),
    .delay_im      (delay3_im),
    .write         (delay3_write),
    .read          (delay3_read),
    .write_address (delay3_write_address),
    .read_address  (delay3_read_address),
    .write_data    (delay3_write_data),
    .read_data     (delay3_read_data)
  );

  sram_256x32 u_delay3 (
    .clk0   (gated_clk),
    .read0  (1'b0),
    .write0 (delay3_write),
    .addr0  (delay3_write_address),
    .wdata0 (delay3_write_data),
    .rdata0 (),
    .clk1   (gated_clk),
    .read1  (delay3_read),
    .addr1  (delay3_read_address),
    .rdata1 (delay3_read_data)
  );

  // Stage 4: 128 words in the lower half of a 256-word memory
  fft_stage_sdf #(
    .WIDTH      (WIDTH),
    .DELAY_BITS (7),
    .ROTATE     (1'b1),
    .TURN_NEXT  (1'b0),
    .LAG        (LAG_STAGE4)
  ) u_stage4 (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .x_re     (stage3_re),
    .x_im     (stage3_im),
    .delay_re (delay4_re),
    .delay_im (delay4_im),
    .feed_re  (feed4_re),
    .feed_im  (feed4_im),
    .y_re     (stage4_re),
    .y_im     (stage4_im)
  );

  fft_delay_sram #(
    .WIDTH      (WIDTH),
    .DELAY_BITS (7),
    .BANKS      (1)
  ) u_delay4_control (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .feed_re       (feed4_re),
    .feed_im       (feed4_im),
    .delay_re      (delay4_re),
    .delay_im      (delay4_im),
    .write         (delay4_write),
    .read          (delay4_read),
    .write_address (delay4_write_address),
    .read_address  (delay4_read_address),
    .write_data    (delay4_write_data),
    .read_data     (delay4_read_data)
  );

  sram_256x32 u_delay4 (
    .clk0   (gated_clk),
    .read0  (1'b0),
    .write0 (delay4_write),
    .addr0  ({1'b0, delay4_write_address}),
    .wdata0 (delay4_write_data),
    .rdata0 (),
    .clk1   (gated_clk),
    .read1  (delay4_read),
    .addr1  ({1'b0, delay4_read_address}),
    .rdata1 (delay4_read_data)
  );

  // Twiddle W_512 from constants
  fft_twiddle_multiplier #(
    .WIDTH      (WIDTH),
    .TABLE_BITS (7),
    .LAG        (LAG_TWIDDLE512)
  ) u_twiddle512 (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .x_re          (stage4_re),
    .x_im          (stage4_im),
    .table_address (twiddle512_address),
    .table_data    (twiddle512_data),
    .y_re          (twiddled512_re),
    .y_im          (twiddled512_im)
  );

  fft_twiddle_rom #(
    .TABLE_BITS (7)
  ) u_twiddle512_table (
    .clk     (gated_clk),
    .address (twiddle512_address),
    .data    (twiddle512_data)
  );

  // Stage 5: 64 words in the lower quarter of a 256-word memory
  fft_stage_sdf #(
    .WIDTH      (WIDTH),
    .DELAY_BITS (6),
    .ROTATE     (1'b0),
    .TURN_NEXT  (1'b1),
    .LAG        (LAG_STAGE5)
  ) u_stage5 (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .x_re     (twiddled512_re),
    .x_im     (twiddled512_im),
    .delay_re (delay5_re),
    .delay_im (delay5_im),
    .feed_re  (feed5_re),
    .feed_im  (feed5_im),
    .y_re     (stage5_re),
    .y_im     (stage5_im)
  );

  fft_delay_sram #(
    .WIDTH      (WIDTH),
    .DELAY_BITS (6),
    .BANKS      (1)
  ) u_delay5_control (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .feed_re       (feed5_re),
    .feed_im       (feed5_im),
    .delay_re      (delay5_re),
    .delay_im      (delay5_im),
    .write         (delay5_write),
    .read          (delay5_read),
    .write_address (delay5_write_address),
    .read_address  (delay5_read_address),
    .write_data    (delay5_write_data),
    .read_data     (delay5_read_data)
  );

  sram_256x32 u_delay5 (
    .clk0   (gated_clk),
    .read0  (1'b0),
    .write0 (delay5_write),
    .addr0  ({2'b0, delay5_write_address}),
    .wdata0 (delay5_write_data),
    .rdata0 (),
    .clk1   (gated_clk),
    .read1  (delay5_read),
    .addr1  ({2'b0, delay5_read_address}),
    .rdata1 (delay5_read_data)
  );

  // Stage 6: 32 words in flip-flops
  fft_stage_sdf #(
    .WIDTH      (WIDTH),
    .DELAY_BITS (5),
    .ROTATE     (1'b1),
    .TURN_NEXT  (1'b0),
    .LAG        (LAG_STAGE6)
  ) u_stage6 (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .x_re     (stage5_re),
    .x_im     (stage5_im),
    .delay_re (delay6_re),
    .delay_im (delay6_im),
    .feed_re  (feed6_re),
    .feed_im  (feed6_im),
    .y_re     (stage6_re),
    .y_im     (stage6_im)
  );

  fft_delay_flops #(
    .WIDTH (WIDTH),
    .DEPTH (32)
  ) u_delay6 (
    .clk      (gated_clk),
    .feed_re  (feed6_re),
    .feed_im  (feed6_im),
    .delay_re (delay6_re),
    .delay_im (delay6_im)
  );

  // Twiddle W_128 from constants
  fft_twiddle_multiplier #(
    .WIDTH      (WIDTH),
    .TABLE_BITS (5),
    .LAG        (LAG_TWIDDLE128)
  ) u_twiddle128 (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .x_re          (stage6_re),
    .x_im          (stage6_im),
    .table_address (twiddle128_address),
    .table_data    (twiddle128_data),
    .y_re          (twiddled128_re),
    .y_im          (twiddled128_im)
  );

  fft_twiddle_rom #(
    .TABLE_BITS (5)
  ) u_twiddle128_table (
    .clk     (gated_clk),
    .address (twiddle128_address),
    .data    (twiddle128_data)
  );

  // Stages 7 and 8: 16 and 8 words
  fft_stage_sdf #(
    .WIDTH      (WIDTH),
    .DELAY_BITS (4),
    .ROTATE     (1'b0),
    .TURN_NEXT  (1'b1),
    .LAG        (LAG_STAGE7)
  ) u_stage7 (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .x_re     (twiddled128_re),
    .x_im     (twiddled128_im),
    .delay_re (delay7_re),
    .delay_im (delay7_im),
    .feed_re  (feed7_re),
    .feed_im  (feed7_im),
    .y_re     (stage7_re),
    .y_im     (stage7_im)
  );

  fft_delay_flops #(
    .WIDTH (WIDTH),
    .DEPTH (16)
  ) u_delay7 (
    .clk      (gated_clk),
    .feed_re  (feed7_re),
    .feed_im  (feed7_im),
    .delay_re (delay7_re),
    .delay_im (delay7_im)
  );

  fft_stage_sdf #(
    .WIDTH      (WIDTH),
    .DELAY_BITS (3),
    .ROTATE     (1'b1),
    .TURN_NEXT  (1'b0),
    .LAG        (LAG_STAGE8)
  ) u_stage8 (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .x_re     (stage7_re),
    .x_im     (stage7_im),
    .delay_re (delay8_re),
    .delay_im (delay8_im),
    .feed_re  (feed8_re),
    .feed_im  (feed8_im),
    .y_re     (stage8_re),
    .y_im     (stage8_im)
  );

  fft_delay_flops #(
    .WIDTH (WIDTH),
    .DEPTH (8)
  ) u_delay8 (
    .clk      (gated_clk),
    .feed_re  (feed8_re),
    .feed_im  (feed8_im),
    .delay_re (delay8_re),
    .delay_im (delay8_im)
  );

  // Twiddle W_32 from constants
  fft_twiddle_multiplier #(
    .WIDTH      (WIDTH),
    .TABLE_BITS (3),
    .LAG        (LAG_TWIDDLE32)
  ) u_twiddle32 (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .x_re          (stage8_re),
    .x_im          (stage8_im),
    .table_address (twiddle32_address),
    .table_data    (twiddle32_data),
    .y_re          (twiddled32_re),
    .y_im          (twiddled32_im)
  );

  fft_twiddle_rom #(
    .TABLE_BITS (3)
  ) u_twiddle32_table (
    .clk     (gated_clk),
    .address (twiddle32_address),
    .data    (twiddle32_data)
  );

  // Stages 9 and 10: 4 and 2 words
  fft_stage_sdf #(
    .WIDTH      (WIDTH),
    .DELAY_BITS (2),
    .ROTATE     (1'b0),
    .TURN_NEXT  (1'b1),
    .LAG        (LAG_STAGE9)
  ) u_stage9 (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .x_re     (twiddled32_re),
    .x_im     (twiddled32_im),
    .delay_re (delay9_re),
    .delay_im (delay9_im),
    .feed_re  (feed9_re),
    .feed_im  (feed9_im),
    .y_re     (stage9_re),
    .y_im     (stage9_im)
  );

  fft_delay_flops #(
    .WIDTH (WIDTH),
    .DEPTH (4)
  ) u_delay9 (
    .clk      (gated_clk),
    .feed_re  (feed9_re),
    .feed_im  (feed9_im),
    .delay_re (delay9_re),
    .delay_im (delay9_im)
  );

  fft_stage_sdf #(
    .WIDTH      (WIDTH),
    .DELAY_BITS (1),
    .ROTATE     (1'b1),
    .TURN_NEXT  (1'b1),
    .LAG        (LAG_STAGE10)
  ) u_stage10 (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .x_re     (stage9_re),
    .x_im     (stage9_im),
    .delay_re (delay10_re),
    .delay_im (delay10_im),
    .feed_re  (feed10_re),
    .feed_im  (feed10_im),
    .y_re     (stage10_re),
    .y_im     (stage10_im)
  );

  fft_delay_flops #(
    .WIDTH (WIDTH),
    .DEPTH (2)
  ) u_delay10 (
    .clk      (gated_clk),
    .feed_re  (feed10_re),
    .feed_im  (feed10_im),
    .delay_re (delay10_re),
    .delay_im (delay10_im)
  );

  // Twiddle W_8
  fft_multiplier_eighth #(
    .WIDTH (WIDTH),
    .LAG   (LAG_TWIDDLE8)
  ) u_twiddle8 (
    .clk   (gated_clk),
    .rst_n (rst_n),
    .x_re  (stage10_re),
    .x_im  (stage10_im),
    .y_re  (twiddled8_re),
    .y_im  (twiddled8_im)
  );

  // Stage 11: radix 2, one word; its register is the output
  fft_stage_sdf #(
    .WIDTH      (WIDTH),
    .DELAY_BITS (0),
    .ROTATE     (1'b0),
    .TURN_NEXT  (1'b0),
    .LAG        (LAG_STAGE11)
  ) u_stage11 (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .x_re     (twiddled8_re),
    .x_im     (twiddled8_im),
    .delay_re (delay11_re),
    .delay_im (delay11_im),
    .feed_re  (feed11_re),
    .feed_im  (feed11_im),
    .y_re     (out_re),
    .y_im     (out_im)
  );

  fft_delay_flops #(
    .WIDTH (WIDTH),
    .DEPTH (1)
  ) u_delay11 (
    .clk      (gated_clk),
    .feed_re  (feed11_re),
    .feed_im  (feed11_im),
    .delay_re (delay11_re),
    .delay_im (delay11_im)
  );

  // Output framing: the counter holds the position that the output register takes next
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_position <= 11'(1 - LAG_OUTPUT);
      out_first <= 1'b0;
      out_valid <= 1'b0;
      out_tag <= 2'b00;
    end else begin
      output_position <= output_position + 1'b1;
      out_first <= output_position == 11'd0;
      if (output_position == 11'd0) begin
        out_valid <= previous_entered;
        out_tag <= previous_tag;
      end
    end
  end

  // The tag hand-over needs the next frame to begin before the output, and the pair stream
  // of the reorder must end inside the frame after next
  latency_in_range: assert property (@(posedge gated_clk) LATENCY >= 2 && LATENCY <= 1021)
    else $error("%m: FFT latency %0d leaves the pair stream outside one frame", LATENCY);

endmodule
