// Input stage of the combiner. The west inputs are registered at the pins and
// passed on every cycle. A sweep start seen while enabled and idle opens a
// 2,048-cycle valid frame. After a disable the stage frames invalid flush
// frames while valid sweeps are still in flight, and reports stopped once the
// last one has retired and the flush frame in progress has ended.
module input_stage (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [13:0]        in_sample_a,
  input  logic [13:0]        in_sample_b,
  input  logic [15:0]        in_phase,
  input  logic [3:0]         in_delay,
  input  logic               in_sweep_start,
  input  logic               enable,
  input  logic               sweep_retired,
  output logic signed [13:0] sample_a,
  output logic signed [13:0] sample_b,
  output logic [15:0]        phase,
  output logic [3:0]         delay,
  output logic               frame_advance,
  output logic               frame_first,
  output logic [1:0]         frame_tag,
  output logic               frame_active,
  output logic               stopped,
  output logic               early_start
);

  localparam logic [10:0] LAST_POSITION = 11'd2047;
  localparam logic [2:0] IN_FLIGHT_LIMIT = 3'd7;

  logic        sweep_start;
  logic [10:0] position;
  logic [1:0]  tag;
  logic [2:0]  in_flight;
  logic        seed_pending;

  logic        busy;
  logic        real_start;
  logic        flush_start;
  logic        busy_next;
  logic [2:0]  in_flight_next;

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_a <= '0;
      sample_b <= '0;
      phase <= '0;
      delay <= '0;
      sweep_start <= 1'b0;
    end else begin
      sample_a <= in_sample_a;
      sample_b <= in_sample_b;
      phase <= in_phase;
      delay <= in_delay;
      sweep_start <= in_sweep_start;
    end
  end

  // frame decode
  // The position wraps from 2,047 to zero at the end of a frame, so a
  // non-zero position is exactly a frame that continues into this cycle.
  assign busy = (position != '0);
  assign real_start = sweep_start && enable && !busy;
  assign flush_start = !enable && !busy && (in_flight != '0);
  assign frame_first = real_start || flush_start;
  assign frame_advance = busy || frame_first;
  assign frame_active = frame_advance;
  assign frame_tag = frame_first ? {real_start && seed_pending, real_start} : tag;

  assign busy_next = frame_advance && (position != LAST_POSITION);
  assign in_flight_next = in_flight + {2'b00, real_start} - {2'b00, sweep_retired};

  // frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      tag <= '0;
    end else begin
      if (frame_advance) begin
        position <= position + 11'd1;
      end
      if (frame_first) begin
        tag <= frame_tag;
      end
    end
  end

  // sweep accounting and status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
      seed_pending <= 1'b1;
      early_start <= 1'b0;
      stopped <= 1'b1;
    end else begin
      in_flight <= in_flight_next;
      seed_pending <= !enable || (seed_pending && !real_start);
      early_start <= sweep_start && enable && busy;
      stopped <= !enable && !busy_next && (in_flight_next == '0);
    end
  end

  // in-flight count limits
  retire_with_sweep_in_flight : assert property (
    @(posedge clk) disable iff (!rst_n)
    sweep_retired |-> (in_flight != '0) || real_start
  );

  in_flight_below_limit : assert property (
    @(posedge clk) disable iff (!rst_n)
    real_start && !sweep_retired |-> in_flight != IN_FLIGHT_LIMIT
  );

endmodule
