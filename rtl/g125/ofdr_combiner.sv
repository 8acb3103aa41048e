// Polarization-diversity OFDR combiner: top level.
module ofdr_combiner #(
  parameter int SAMPLE_WIDTH = 16,
  parameter bit FADE_HOLD = 1'b1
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

  localparam int W = SAMPLE_WIDTH;

  // Sample-domain reset
  logic rst_n;

  reset_sync u_reset_sync (
    .clk       (clk_sample),
    .rst_in_n  (rst_sample_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_n)
  );

  // Each unit's reset is released one cycle after the synchronizer's, by a flop placed
  // with the unit. A single release net over the die took 8.5 ns at ss, more than the
  // 8.0 ns sample period of the 125 MHz grade.
  logic rst_input_n;
  logic rst_resampler_n;
  logic rst_fft_n;
  logic rst_reorder_n;
  logic rst_unpack_n;
  logic rst_ifft_a_n;
  logic rst_ifft_b_n;
  logic rst_estimator_n;
  logic rst_segment_buffer_n;
  logic rst_combiner_n;
  logic rst_sample_registers_n;

  reset_release u_release_input (
    .clk       (clk_sample),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_input_n)
  );

  reset_release u_release_resampler (
    .clk       (clk_sample),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_resampler_n)
  );

  reset_release u_release_fft (
    .clk       (clk_sample),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_fft_n)
  );

  reset_release u_release_reorder (
    .clk       (clk_sample),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_reorder_n)
  );

  reset_release u_release_unpack (
    .clk       (clk_sample),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_unpack_n)
  );

  reset_release u_release_ifft_a (
    .clk       (clk_sample),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_ifft_a_n)
  );

  reset_release u_release_ifft_b (
    .clk       (clk_sample),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_ifft_b_n)
  );

  reset_release u_release_estimator (
    .clk       (clk_sample),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_estimator_n)
  );

  reset_release u_release_segment_buffer (
    .clk       (clk_sample),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_segment_buffer_n)
  );

  reset_release u_release_combiner (
    .clk       (clk_sample),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_combiner_n)
  );

  reset_release u_release_sample_registers (
    .clk       (clk_sample),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_sample_registers_n)
  );

  // Input stage
  logic signed [13:0] sample_a;
  logic signed [13:0] sample_b;
  logic [15:0]        phase;
  logic [3:0]         delay;
  logic               frame_advance;
  logic               frame_first;
  logic [1:0]         frame_tag;
  logic               frame_active;
  logic               stopped;
  logic               early_start;
  logic               enable;
  logic [3:0]         avg_shift;
  logic               sweep_retired;

  input_stage u_input (
    .clk            (clk_sample),
    .rst_n          (rst_input_n),
    .in_sample_a    (in_sample_a),
    .in_sample_b    (in_sample_b),
    .in_phase       (in_phase),
    .in_delay       (in_delay),
    .in_sweep_start (in_sweep_start),
    .enable         (enable),
    .sweep_retired  (sweep_retired),
    .sample_a       (sample_a),
    .sample_b       (sample_b),
    .phase          (phase),
    .delay          (delay),
    .frame_advance  (frame_advance),
    .frame_first    (frame_first),
    .frame_tag      (frame_tag),
    .frame_active   (frame_active),
    .stopped        (stopped),
    .early_start    (early_start)
  );

  // Resampler
  logic                advance;
  logic                resampled_first;
  logic [1:0]          resampled_tag;
  logic signed [W-1:0] resampled_re;
  logic signed [W-1:0] resampled_im;

  resampler #(.SAMPLE_WIDTH(W)) u_resampler (
    .clk           (clk_sample),
    .rst_n         (rst_resampler_n),
    .sample_a      (sample_a),
    .sample_b      (sample_b),
    .phase         (phase),
    .delay         (delay),
    .frame_advance (frame_advance),
    .frame_first   (frame_first),
    .frame_tag     (frame_tag),
    .advance       (advance),
    .first         (resampled_first),
    .tag           (resampled_tag),
    .re            (resampled_re),
    .im            (resampled_im)
  );

  // FFT
  logic                tw_read;
  logic                tw_write;
  logic [8:0]          tw_addr;
  logic [31:0]         tw_wdata;
  logic [31:0]         tw_rdata;
  logic                fft_valid;
  logic                fft_first;
  logic [1:0]          fft_tag;
  logic signed [W-1:0] fft_re;
  logic signed [W-1:0] fft_im;

  fft2048 #(.SAMPLE_WIDTH(W)) u_fft (
    .clk       (clk_sample),
    .rst_n     (rst_fft_n),
    .scan_en   (scan_en),
    .advance   (advance),
    .first     (resampled_first),
    .tag       (resampled_tag),
    .re        (resampled_re),
    .im        (resampled_im),
    .hclk      (hclk),
    .tw_read   (tw_read),
    .tw_write  (tw_write),
    .tw_addr   (tw_addr),
    .tw_wdata  (tw_wdata),
    .tw_rdata  (tw_rdata),
    .out_valid (fft_valid),
    .out_first (fft_first),
    .out_tag   (fft_tag),
    .out_re    (fft_re),
    .out_im    (fft_im)
  );

  // Reorder
  logic                pair_valid;
  logic                pair_first;
  logic                pair_last;
  logic [1:0]          pair_tag;
  logic signed [W-1:0] z_re;
  logic signed [W-1:0] z_im;
  logic signed [W-1:0] y_re;
  logic signed [W-1:0] y_im;

  reorder #(.SAMPLE_WIDTH(W)) u_reorder (
    .clk        (clk_sample),
    .rst_n      (rst_reorder_n),
    .scan_en    (scan_en),
    .advance    (advance),
    .fft_valid  (fft_valid),
    .fft_first  (fft_first),
    .fft_tag    (fft_tag),
    .fft_re     (fft_re),
    .fft_im     (fft_im),
    .pair_valid (pair_valid),
    .pair_first (pair_first),
    .pair_last  (pair_last),
    .pair_tag   (pair_tag),
    .z_re       (z_re),
    .z_im       (z_im),
    .y_re       (y_re),
    .y_im       (y_im)
  );

  // Unpack and window
  logic                bin_valid;
  logic                bin_first;
  logic                bin_last;
  logic [1:0]          bin_tag;
  logic signed [W-1:0] bin_a_re;
  logic signed [W-1:0] bin_a_im;
  logic signed [W-1:0] bin_b_re;
  logic signed [W-1:0] bin_b_im;

  unpack #(.SAMPLE_WIDTH(W)) u_unpack (
    .clk        (clk_sample),
    .rst_n      (rst_unpack_n),
    .scan_en    (scan_en),
    .pair_valid (pair_valid),
    .pair_first (pair_first),
    .pair_last  (pair_last),
    .pair_tag   (pair_tag),
    .z_re       (z_re),
    .z_im       (z_im),
    .y_re       (y_re),
    .y_im       (y_im),
    .bin_valid  (bin_valid),
    .bin_first  (bin_first),
    .bin_last   (bin_last),
    .bin_tag    (bin_tag),
    .a_re       (bin_a_re),
    .a_im       (bin_a_im),
    .b_re       (bin_b_re),
    .b_im       (bin_b_im)
  );

  // Inverse FFTs
  logic                spec_valid;
  logic [4:0]          spec_index;
  logic [4:0]          spec_segment;
  logic                spec_segment_last;
  logic                spec_sweep_first;
  logic                spec_sweep_last;
  logic [1:0]          spec_tag;
  logic signed [W-1:0] spec_a_re;
  logic signed [W-1:0] spec_a_im;
  logic signed [W-1:0] spec_b_re;
  logic signed [W-1:0] spec_b_im;

  ifft32 #(.SAMPLE_WIDTH(W)) u_ifft_a (
    .clk              (clk_sample),
    .rst_n            (rst_ifft_a_n),
    .scan_en          (scan_en),
    .in_valid         (bin_valid),
    .in_first         (bin_first),
    .in_last          (bin_last),
    .in_tag           (bin_tag),
    .in_re            (bin_a_re),
    .in_im            (bin_a_im),
    .out_valid        (spec_valid),
    .out_index        (spec_index),
    .out_segment      (spec_segment),
    .out_segment_last (spec_segment_last),
    .out_sweep_first  (spec_sweep_first),
    .out_sweep_last   (spec_sweep_last),
    .out_tag          (spec_tag),
    .out_re           (spec_a_re),
    .out_im           (spec_a_im)
  );

  // Channel b's control outputs equal channel a's. Only its valid is kept, for
  // the assertion below that both transforms stay in step.
  logic spec_valid_b;

  ifft32 #(.SAMPLE_WIDTH(W)) u_ifft_b (
    .clk              (clk_sample),
    .rst_n            (rst_ifft_b_n),
    .scan_en          (scan_en),
    .in_valid         (bin_valid),
    .in_first         (bin_first),
    .in_last          (bin_last),
    .in_tag           (bin_tag),
    .in_re            (bin_b_re),
    .in_im            (bin_b_im),
    .out_valid        (spec_valid_b),
    .out_index        (),
    .out_segment      (),
    .out_segment_last (),
    .out_sweep_first  (),
    .out_sweep_last   (),
    .out_tag          (),
    .out_re           (spec_b_re),
    .out_im           (spec_b_im)
  );

  inverse_transforms_in_step: assert property (@(posedge clk_sample) disable iff (!rst_ifft_a_n)
    spec_valid_b == spec_valid)
    else $error("%m: the inverse FFTs of channels a and b are out of step");

  // Estimator
  logic               weights_valid;
  logic [4:0]         weights_segment;
  logic signed [15:0] w_a_re;
  logic signed [15:0] w_a_im;
  logic signed [15:0] w_b_re;
  logic signed [15:0] w_b_im;
  logic               reference_valid;
  logic [4:0]         reference_segment;
  logic signed [15:0] ref_re;
  logic signed [15:0] ref_im;
  logic               fade_hold;

  estimator #(.SAMPLE_WIDTH(W), .FADE_HOLD(FADE_HOLD)) u_estimator (
    .clk               (clk_sample),
    .rst_n             (rst_estimator_n),
    .scan_en           (scan_en),
    .avg_shift         (avg_shift),
    .spec_valid        (spec_valid),
    .spec_index        (spec_index),
    .spec_segment      (spec_segment),
    .spec_segment_last (spec_segment_last),
    .spec_sweep_first  (spec_sweep_first),
    .spec_sweep_last   (spec_sweep_last),
    .spec_tag          (spec_tag),
    .a_re              (spec_a_re),
    .a_im              (spec_a_im),
    .b_re              (spec_b_re),
    .b_im              (spec_b_im),
    .weights_valid     (weights_valid),
    .weights_segment   (weights_segment),
    .w_a_re            (w_a_re),
    .w_a_im            (w_a_im),
    .w_b_re            (w_b_re),
    .w_b_im            (w_b_im),
    .reference_valid   (reference_valid),
    .reference_segment (reference_segment),
    .ref_re            (ref_re),
    .ref_im            (ref_im),
    .fade_hold         (fade_hold)
  );

  // Segment buffer
  logic                coefficient_start;
  logic [2:0]          coefficient_slot;
  logic                coefficient_ready;
  logic [7:0]          slot_accepted;
  logic                read_allow;
  logic                read_valid;
  logic                read_first;
  logic                read_zero;
  logic [2:0]          read_slot;
  logic                read_last;
  logic signed [W-1:0] read_a_re;
  logic signed [W-1:0] read_a_im;
  logic signed [W-1:0] read_b_re;
  logic signed [W-1:0] read_b_im;
  logic                sweep_drop;
  logic                segment_zero;

  segment_buffer #(.SAMPLE_WIDTH(W)) u_segment_buffer (
    .clk               (clk_sample),
    .rst_n             (rst_segment_buffer_n),
    .scan_en           (scan_en),
    .spec_valid        (spec_valid),
    .spec_index        (spec_index),
    .spec_segment      (spec_segment),
    .spec_segment_last (spec_segment_last),
    .spec_sweep_first  (spec_sweep_first),
    .spec_sweep_last   (spec_sweep_last),
    .spec_tag          (spec_tag),
    .a_re              (spec_a_re),
    .a_im              (spec_a_im),
    .b_re              (spec_b_re),
    .b_im              (spec_b_im),
    .coefficient_start (coefficient_start),
    .coefficient_slot  (coefficient_slot),
    .coefficient_ready (coefficient_ready),
    .slot_accepted     (slot_accepted),
    .read_allow        (read_allow),
    .read_valid        (read_valid),
    .read_first        (read_first),
    .read_zero         (read_zero),
    .read_slot         (read_slot),
    .read_last         (read_last),
    .read_a_re         (read_a_re),
    .read_a_im         (read_a_im),
    .read_b_re         (read_b_re),
    .read_b_im         (read_b_im),
    .sweep_drop        (sweep_drop),
    .segment_zero      (segment_zero)
  );

  // Combiner and output stream
  logic sweep_delivered;
  logic sweep_dropped;
  logic overflow;

  combiner #(.SAMPLE_WIDTH(W)) u_combiner (
    .clk               (clk_sample),
    .rst_n             (rst_combiner_n),
    .scan_en           (scan_en),
    .coefficient_start (coefficient_start),
    .coefficient_slot  (coefficient_slot),
    .coefficient_ready (coefficient_ready),
    .slot_accepted     (slot_accepted),
    .read_allow        (read_allow),
    .read_valid        (read_valid),
    .read_first        (read_first),
    .read_zero         (read_zero),
    .read_slot         (read_slot),
    .read_last         (read_last),
    .read_a_re         (read_a_re),
    .read_a_im         (read_a_im),
    .read_b_re         (read_b_re),
    .read_b_im         (read_b_im),
    .sweep_drop        (sweep_drop),
    .segment_zero      (segment_zero),
    .weights_valid     (weights_valid),
    .weights_segment   (weights_segment),
    .w_a_re            (w_a_re),
    .w_a_im            (w_a_im),
    .w_b_re            (w_b_re),
    .w_b_im            (w_b_im),
    .reference_valid   (reference_valid),
    .reference_segment (reference_segment),
    .ref_re            (ref_re),
    .ref_im            (ref_im),
    .out_data          (out_data),
    .out_valid         (out_valid),
    .out_last          (out_last),
    .out_ready         (out_ready),
    .sweep_retired     (sweep_retired),
    .sweep_delivered   (sweep_delivered),
    .sweep_dropped     (sweep_dropped),
    .overflow          (overflow)
  );

  // Registers, fabric side
  logic        control_enable;
  logic        control_request;
  logic [3:0]  control_avg_shift;
  logic        control_acknowledge;
  logic        clear_request;
  logic [2:0]  clear_mask;
  logic        clear_acknowledge;
  logic        snapshot_request;
  logic        snapshot_select;
  logic        snapshot_acknowledge;
  logic [31:0] snapshot_count;
  logic        sample_stopped;
  logic        sample_released;
  logic [2:0]  sample_sticky;

  // hburst and hprot are unread: a slave with no protection or burst
  // behaviour of its own needs neither.
  ahb_registers u_registers (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hwdata               (hwdata),
    .hready               (hready),
    .hrdata               (hrdata),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .tw_read              (tw_read),
    .tw_write             (tw_write),
    .tw_addr              (tw_addr),
    .tw_wdata             (tw_wdata),
    .tw_rdata             (tw_rdata),
    .control_enable       (control_enable),
    .control_request      (control_request),
    .control_avg_shift    (control_avg_shift),
    .control_acknowledge  (control_acknowledge),
    .clear_request        (clear_request),
    .clear_mask           (clear_mask),
    .clear_acknowledge    (clear_acknowledge),
    .snapshot_request     (snapshot_request),
    .snapshot_select      (snapshot_select),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_count       (snapshot_count),
    .sample_stopped       (sample_stopped),
    .sample_released      (sample_released),
    .sample_sticky        (sample_sticky)
  );

  // Registers, sample side
  sample_registers u_sample_registers (
    .clk                  (clk_sample),
    .rst_n                (rst_sample_registers_n),
    .control_enable       (control_enable),
    .control_request      (control_request),
    .control_avg_shift    (control_avg_shift),
    .control_acknowledge  (control_acknowledge),
    .clear_request        (clear_request),
    .clear_mask           (clear_mask),
    .clear_acknowledge    (clear_acknowledge),
    .snapshot_request     (snapshot_request),
    .snapshot_select      (snapshot_select),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_count       (snapshot_count),
    .stopped_flag         (sample_stopped),
    .released             (sample_released),
    .sticky               (sample_sticky),
    .frame_active         (frame_active),
    .frame_first          (frame_first),
    .stopped              (stopped),
    .early_start          (early_start),
    .overflow             (overflow),
    .fade_hold            (fade_hold),
    .sweep_delivered      (sweep_delivered),
    .sweep_dropped        (sweep_dropped),
    .enable               (enable),
    .avg_shift            (avg_shift)
  );

  // Scan outputs until the flow stitches the chains
  assign scan_out = '0;

endmodule
