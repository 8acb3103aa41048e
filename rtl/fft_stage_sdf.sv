// One single-path delay feedback stage: butterfly, position counter and output register.
module fft_stage_sdf #(
  parameter int WIDTH = 16,
  parameter int DELAY_BITS = 10,
  parameter bit ROTATE = 1'b0,
  parameter bit TURN_NEXT = 1'b0,
  parameter int LAG = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic signed [WIDTH-1:0] x_re,
  input  logic signed [WIDTH-1:0] x_im,
  input  logic signed [WIDTH-1:0] delay_re,
  input  logic signed [WIDTH-1:0] delay_im,
  output logic signed [WIDTH-1:0] feed_re,
  output logic signed [WIDTH-1:0] feed_im,
  output logic signed [WIDTH-1:0] y_re,
  output logic signed [WIDTH-1:0] y_im
);

  // The counter holds the frame position of x, which entered the FFT LAG steps ago
  localparam int POSITION_BITS = DELAY_BITS + (ROTATE ? 2 : 1);
  localparam logic [POSITION_BITS-1:0] START = POSITION_BITS'(-LAG);

  logic [POSITION_BITS-1:0] position;
  logic                     phase;
  logic                     turned;
  logic                     turn_next;
  logic signed [WIDTH-1:0]  next_re;
  logic signed [WIDTH-1:0]  next_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= START;
    end else begin
      position <= position + 1'b1;
    end
  end

  assign phase = position[DELAY_BITS];

  // A stage that turns gets the words of the last quarter of each block already turned
  assign turned = ROTATE && position[POSITION_BITS-1];

  // The words that the next unit turns leave this stage in the first half of a block, as
  // delay words, where position bit DELAY_BITS - 1 is set. Only the delay words are turned.
  generate
    if (TURN_NEXT) begin : g_turn_next
      assign turn_next = position[DELAY_BITS-1];
    end else begin : g_no_turn
      assign turn_next = 1'b0;
    end
  endgenerate

  fft_butterfly #(
    .WIDTH (WIDTH)
  ) u_butterfly (
    .phase     (phase),
    .turned    (turned),
    .turn_next (turn_next),
    .delay_re  (delay_re),
    .delay_im  (delay_im),
    .x_re      (x_re),
    .x_im      (x_im),
    .next_re   (next_re),
    .next_im   (next_im),
    .feed_re   (feed_re),
    .feed_im   (feed_im)
  );

  always_ff @(posedge clk) begin
    y_re <= next_re;
    y_im <= next_im;
  end

endmodule
