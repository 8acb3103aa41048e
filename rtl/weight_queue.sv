// Weight queue: one entry of coefficients c_a = ref * w_a and c_b = ref * w_b
// for each segment slot of the segment buffer. Weights and references wait in
// two registers each, picked by the segment's parity, until the segment buffer
// starts the coefficients 33 cycles after the segment's last word, when both
// are known to be in. One dot_product then forms the four parts in consecutive
// cycles. The reader gets an entry as the Booth digits of its four parts.
module weight_queue (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // estimator
  input  logic               weights_valid,
  input  logic [4:0]         weights_segment,
  input  logic signed [15:0] w_a_re,
  input  logic signed [15:0] w_a_im,
  input  logic signed [15:0] w_b_re,
  input  logic signed [15:0] w_b_im,
  input  logic               reference_valid,
  input  logic [4:0]         reference_segment,
  input  logic signed [15:0] ref_re,
  input  logic signed [15:0] ref_im,

  // segment buffer
  input  logic [7:0]         slot_accepted,
  input  logic               coefficient_start,
  input  logic [2:0]         coefficient_slot,
  output logic               coefficient_ready,

  // reader
  input  logic [2:0]         read_slot,
  output logic [7:0][2:0]    read_digits [4],
  output logic               busy
);

  // fields of 16 bits from bit 0 up: a_re, a_im, b_re, b_im
  logic [63:0]        entry [8];
  logic [63:0]        read_entry;
  logic [63:0]        weight [2];
  logic [31:0]        reference [2];

  logic               sequence_active;
  logic [1:0]         sequence_part;
  logic [2:0]         sequence_slot;
  logic               issue;
  logic [1:0]         issue_part;
  logic [2:0]         issue_slot;
  logic [63:0]        issue_weights;
  logic [31:0]        issue_weight;
  logic [31:0]        issue_reference;
  logic signed [15:0] reference_re;
  logic signed [15:0] reference_im;
  logic signed [15:0] weight_re;
  logic signed [15:0] weight_im;

  logic signed [15:0] operand_data [2];
  logic [7:0][2:0]    operand_coefficient [2];
  logic [2:0]         stage_valid;
  logic [1:0]         stage_part [3];
  logic [2:0]         stage_slot [3];
  logic signed [15:0] part_value;
  logic [63:0]        staged_parts;
  logic               entry_write;
  logic               entry_write_q;
  logic [2:0]         entry_slot_q;
  logic [7:0]         entry_clock;
  logic [1:0]         weight_clock;
  logic [1:0]         reference_clock;
  logic [1:0]         weight_seen;
  logic [1:0]         reference_seen;

  // Booth digits, radix 4
  // Digit d of a value c is -2 c[2d+1] + c[2d] + c[2d-1], held as {negative,
  // double, single}. Flipping every sign negates the value.
  function automatic logic [7:0][2:0] booth_digits(input logic [15:0] value, input logic negate);
    logic [16:0] padded;
    padded = {value, 1'b0};
    for (int d = 0; d < 8; d++) begin
      booth_digits[d][2] = padded[2 * d + 2] ^ negate;
      booth_digits[d][1] = (padded[2 * d +: 3] == 3'b100) || (padded[2 * d +: 3] == 3'b011);
      booth_digits[d][0] = padded[2 * d + 1] ^ padded[2 * d];
    end
  endfunction

  // part sequence
  assign issue = coefficient_start | sequence_active;
  assign issue_part = coefficient_start ? 2'd0 : sequence_part;
  assign issue_slot = coefficient_start ? coefficient_slot : sequence_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_active <= 1'b0;
      sequence_part <= '0;
      sequence_slot <= '0;
    end else if (issue) begin
      sequence_active <= issue_part != 2'd3;
      sequence_part <= issue_part + 2'd1;
      sequence_slot <= issue_slot;
    end
  end

  // operand select
  assign issue_weights = weight[issue_slot[0]];
  assign issue_weight = issue_part[1] ? issue_weights[63:32] : issue_weights[31:0];
  assign issue_reference = reference[issue_slot[0]];
  assign reference_re = issue_reference[15:0];
  assign reference_im = issue_reference[31:16];
  assign weight_re = issue_weight[15:0];
  assign weight_im = issue_weight[31:16];

  always_ff @(posedge clk) begin
    operand_data[0] <= reference_re;
    operand_data[1] <= reference_im;
    operand_coefficient[0] <= booth_digits(issue_part[0] ? weight_im : weight_re, 1'b0);
    operand_coefficient[1] <= booth_digits(issue_part[0] ? weight_re : weight_im, !issue_part[0]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_part[0] <= issue_part;
    stage_slot[0] <= issue_slot;
    for (int i = 1; i < 3; i++) begin
      stage_part[i] <= stage_part[i-1];
      stage_slot[i] <= stage_slot[i-1];
    end
  end

  dot_product #(
    .TERMS      (2),
    .DATA_WIDTH (16),
    .SHIFT      (15)
  ) u_product (
    .clk         (clk),
    .data        (operand_data),
    .digit       (operand_coefficient),
    .result      (part_value)
  );

  assign coefficient_ready = stage_valid[2] & (stage_part[2] == 2'd3);

  // The parts leave the product in four consecutive cycles into a shift
  // register, and the entry is written from it in the next cycle, so the
  // product's saturation drives one register only. The reader loads an entry
  // two cycles after coefficient_ready at the earliest.
  always_ff @(posedge clk) begin
    staged_parts <= {part_value, staged_parts[63:16]};
  end

  // Parts of a segment that was not accepted are dropped, because the slot
  // still belongs to the segment eight places earlier.
  assign entry_write = coefficient_ready & slot_accepted[stage_slot[2]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_write_q <= 1'b0;
    end else begin
      entry_write_q <= entry_write;
    end
  end

  always_ff @(posedge clk) begin
    entry_slot_q <= stage_slot[2];
  end

  // Each register group is written through its own clock gate, in place of a
  // multiplexer at every flop.
  for (genvar k = 0; k < 8; k++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write_q && entry_slot_q == 3'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[k])
    );

    logic [63:0] value;

    always_ff @(posedge entry_clock[k]) begin
      value <= staged_parts;
    end

    assign entry[k] = value;
  end

  // A segment's weights and reference are taken 33 to 36 cycles after its last
  // word, before those of the segment two places on can arrive.
  for (genvar p = 0; p < 2; p++) begin : g_parity
    clock_gate u_weight_gate (
      .clk         (clk),
      .enable      (weights_valid && weights_segment[0] == 1'(p)),
      .test_enable (scan_en),
      .gated_clk   (weight_clock[p])
    );

    clock_gate u_reference_gate (
      .clk         (clk),
      .enable      (reference_valid && reference_segment[0] == 1'(p)),
      .test_enable (scan_en),
      .gated_clk   (reference_clock[p])
    );

    logic [63:0] weight_value;
    logic [31:0] reference_value;

    always_ff @(posedge weight_clock[p]) begin
      weight_value <= {w_b_im, w_b_re, w_a_im, w_a_re};
    end

    always_ff @(posedge reference_clock[p]) begin
      reference_value <= {ref_im, ref_re};
    end

    assign weight[p] = weight_value;
    assign reference[p] = reference_value;
  end

  // reader
  assign read_entry = entry[read_slot];

  for (genvar p = 0; p < 4; p++) begin : g_read
    assign read_digits[p] = booth_digits(read_entry[16 * p +: 16], 1'b0);
  end

  assign busy = issue | (|stage_valid) | entry_write_q;

  // estimator format
  weight_range: assert property (@(posedge clk) disable iff (!rst_n)
    weights_valid |-> (w_a_re != -16'sd32768 && w_a_im != -16'sd32768
                       && w_b_re != -16'sd32768 && w_b_im != -16'sd32768))
    else $error("%m: weight of -32768 outside the estimator format");

  reference_range: assert property (@(posedge clk) disable iff (!rst_n)
    reference_valid |-> (ref_re != -16'sd32768 && ref_im != -16'sd32768))
    else $error("%m: reference of -32768 outside the estimator format");

  // estimator timing: a segment's weights and reference are in when its coefficients start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_seen <= '0;
      reference_seen <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (weights_valid && weights_segment[0] == 1'(p)) begin
          weight_seen[p] <= 1'b1;
        end else if (coefficient_start && coefficient_slot[0] == 1'(p)) begin
          weight_seen[p] <= 1'b0;
        end
        if (reference_valid && reference_segment[0] == 1'(p)) begin
          reference_seen[p] <= 1'b1;
        end else if (coefficient_start && coefficient_slot[0] == 1'(p)) begin
          reference_seen[p] <= 1'b0;
        end
      end
    end
  end

  inputs_in_time: assert property (@(posedge clk) disable iff (!rst_n)
    coefficient_start |-> (weight_seen[coefficient_slot[0]] && reference_seen[coefficient_slot[0]]))
    else $error("%m: coefficients start before the segment's weights and reference are in");

  no_start_while_busy: assert property (@(posedge clk) disable iff (!rst_n)
    coefficient_start |-> !sequence_active)
    else $error("%m: coefficient start while the previous segment is still issued");

endmodule
