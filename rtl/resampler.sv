// Polyphase resampler for both channels. One coefficient pipeline serves both
// channels, and each channel takes its four taps from its own sample history
// at the position given by the delay word. Output m leaves LATENCY cycles
// after input m, with the frame signals of input m beside it.
module resampler #(
  parameter int SAMPLE_WIDTH = 16
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic signed [13:0]             sample_a,
  input  logic signed [13:0]             sample_b,
  input  logic [15:0]                    phase,
  input  logic [3:0]                     delay,
  input  logic                           frame_advance,
  input  logic                           frame_first,
  input  logic [1:0]                     frame_tag,
  output logic                           advance,
  output logic                           first,
  output logic [1:0]                     tag,
  output logic signed [SAMPLE_WIDTH-1:0] re,
  output logic signed [SAMPLE_WIDTH-1:0] im
);

  localparam int LATENCY = 6;

  // shared coefficients
  logic [10:0] magnitude_0;
  logic [14:0] coefficient_1;
  logic [14:0] coefficient_2;
  logic [10:0] magnitude_3;

  resampler_coefficients u_coefficients (
    .clk           (clk),
    .phase         (phase),
    .magnitude_0   (magnitude_0),
    .coefficient_1 (coefficient_1),
    .coefficient_2 (coefficient_2),
    .magnitude_3   (magnitude_3)
  );

  // tap select, two cycles behind the input to meet the history
  // The select is reset like the history, so the taps, and the Booth digits
  // formed from them, are known from the first edge after reset in a netlist
  // simulation too.
  logic [3:0] delay_1;
  logic [3:0] select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_1 <= '0;
      select <= '0;
    end else begin
      delay_1 <= delay;
      select <= delay_1;
    end
  end

  // channels
  resampler_channel #(
    .SAMPLE_WIDTH (SAMPLE_WIDTH)
  ) u_channel_a (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample        (sample_a),
    .select        (select),
    .magnitude_0   (magnitude_0),
    .coefficient_1 (coefficient_1),
    .coefficient_2 (coefficient_2),
    .magnitude_3   (magnitude_3),
    .result        (re)
  );

  resampler_channel #(
    .SAMPLE_WIDTH (SAMPLE_WIDTH)
  ) u_channel_b (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample        (sample_b),
    .select        (select),
    .magnitude_0   (magnitude_0),
    .coefficient_1 (coefficient_1),
    .coefficient_2 (coefficient_2),
    .magnitude_3   (magnitude_3),
    .result        (im)
  );

  // frame signals
  logic [3:0] frame_delay [LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LATENCY; i++) begin
        frame_delay[i] <= '0;
      end
    end else begin
      frame_delay[0] <= {frame_advance, frame_first, frame_tag};
      for (int i = 1; i < LATENCY; i++) begin
        frame_delay[i] <= frame_delay[i - 1];
      end
    end
  end

  assign {advance, first, tag} = frame_delay[LATENCY - 1];

  sample_width_legal : assert property (
    @(posedge clk) SAMPLE_WIDTH >= 12 && SAMPLE_WIDTH <= 16
  );

endmodule
