// Sample-domain side of the register block.
// It takes the configuration, status clears and counter snapshots that the
// fabric side holds steady behind a request, answers each with an acknowledge,
// and keeps the sticky status bits and the sweep counters. Every level that
// goes back to the fabric comes straight from a flop here.
module sample_registers (
  input  logic        clk,
  input  logic        rst_n,

  // from the fabric side
  input  logic        control_enable,
  input  logic        control_request,
  input  logic [3:0]  control_avg_shift,
  output logic        control_acknowledge,
  input  logic        clear_request,
  input  logic [2:0]  clear_mask,
  output logic        clear_acknowledge,
  input  logic        snapshot_request,
  input  logic        snapshot_select,
  output logic        snapshot_acknowledge,
  output logic [31:0] snapshot_count,
  output logic        stopped_flag,
  output logic        released,
  output logic [2:0]  sticky,

  // datapath
  input  logic        frame_active,
  input  logic        frame_first,
  input  logic        stopped,
  input  logic        early_start,
  input  logic        overflow,
  input  logic        sweep_delivered,
  input  logic        sweep_dropped,
  output logic        enable,
  output logic [3:0]  avg_shift
);

  logic        control_request_sync;
  logic        clear_request_sync;
  logic        snapshot_request_sync;
  logic        control_take;
  logic        clear_take;
  logic        snapshot_take;
  logic [2:0]  sticky_set;
  logic [2:0]  sticky_clear;
  logic [31:0] delivered_count;
  logic [31:0] dropped_count;

  // synchronizers from the fabric
  // The enable has no reset: a reset of this domain leaves CONTROL.ENABLE set in the fabric, so
  // the synchronizer keeps following it, and a sweep start in the first cycle after the reset
  // sees the enable. The request synchronizers are reset, so that each handshake starts again
  // from idle after the reset.
  synchronizer u_enable_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (control_enable),
    .sync_out (enable)
  );

  synchronizer u_control_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (control_request),
    .sync_out (control_request_sync)
  );

  synchronizer u_clear_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (clear_request),
    .sync_out (clear_request_sync)
  );

  synchronizer u_snapshot_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (snapshot_request),
    .sync_out (snapshot_request_sync)
  );

  // averaging weight, taken between frames or with a frame's first sample
  assign control_take = control_request_sync & ~control_acknowledge & (~frame_active | frame_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      avg_shift <= 4'd4;
      control_acknowledge <= 1'b0;
    end else if (control_take) begin
      avg_shift <= control_avg_shift;
      control_acknowledge <= 1'b1;
    end else if (!control_request_sync) begin
      control_acknowledge <= 1'b0;
    end
  end

  // sticky status bits
  // Bit 2 has no set source yet. It keeps the same flops and handshake as the
  // others so that a later metal-only change can give it one.
  assign sticky_set = {1'b0, early_start, overflow};
  assign clear_take = clear_request_sync & ~clear_acknowledge;
  assign sticky_clear = clear_take ? clear_mask : 3'b000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= sticky_set | (sticky & ~sticky_clear);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_acknowledge <= 1'b0;
    end else if (clear_take) begin
      clear_acknowledge <= 1'b1;
    end else if (!clear_request_sync) begin
      clear_acknowledge <= 1'b0;
    end
  end

  // sweep counters and snapshot
  sweep_counter u_delivered (
    .clk          (clk),
    .rst_n        (rst_n),
    .count_enable (sweep_delivered),
    .count        (delivered_count)
  );

  sweep_counter u_dropped (
    .clk          (clk),
    .rst_n        (rst_n),
    .count_enable (sweep_dropped),
    .count        (dropped_count)
  );

  assign snapshot_take = snapshot_request_sync & ~snapshot_acknowledge;

  // The copy is not reset, so that it holds still for the fabric through a
  // reset of this domain.
  always_ff @(posedge clk) begin
    if (snapshot_take) begin
      snapshot_count <= snapshot_select ? dropped_count : delivered_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_acknowledge <= 1'b0;
    end else if (snapshot_take) begin
      snapshot_acknowledge <= 1'b1;
    end else if (!snapshot_request_sync) begin
      snapshot_acknowledge <= 1'b0;
    end
  end

  // reset state and STOPPED for the fabric
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 1'b0;
      stopped_flag <= 1'b1;
    end else begin
      released <= 1'b1;
      stopped_flag <= stopped;
    end
  end

  // handshake order
  control_acknowledge_follows: assert property (@(posedge clk) disable iff (!rst_n) $rose(control_acknowledge) |-> $past(control_request_sync))
    else $error("%m: control acknowledge without a request");

  avg_shift_steady_in_frame: assert property (@(posedge clk) disable iff (!rst_n) (frame_active && !$past(frame_first) && $past(frame_active)) |-> $stable(avg_shift))
    else $error("%m: averaging weight changed inside a frame");

endmodule
