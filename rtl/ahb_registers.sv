// AHB-Lite slave with the fabric side of the register block.
// Writes post into fabric registers at once. CONTROL and status clears then go
// to the sample domain through four-phase handshakes whose data is held
// steady until acknowledged, and counter reads wait for a snapshot handshake.
// Every bus output comes from a flop, because the AHB budgets leave no room
// for a path from an input to an output.
module ahb_registers (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite slave
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // twiddle table, port 0
  output logic        tw_read,
  output logic        tw_write,
  output logic [8:0]  tw_addr,
  output logic [31:0] tw_wdata,
  input  logic [31:0] tw_rdata,

  // to and from the sample domain
  output logic        control_enable,
  output logic        control_request,
  output logic [3:0]  control_avg_shift,
  input  logic        control_acknowledge,
  output logic        clear_request,
  output logic [2:0]  clear_mask,
  input  logic        clear_acknowledge,
  output logic        snapshot_request,
  output logic        snapshot_select,
  input  logic        snapshot_acknowledge,
  input  logic [31:0] snapshot_count,
  input  logic        sample_stopped,
  input  logic        sample_released,
  input  logic [2:0]  sample_sticky
);

  localparam logic [31:0] IDENTITY = 32'h4f46_4452;

  typedef enum logic [2:0] {
    IDLE,
    REGISTER,
    TABLE_ISSUE,
    TABLE_READ,
    TABLE_WAIT,
    TABLE_LOAD,
    COUNT,
    ERROR
  } state_t;

  state_t      state;
  logic [8:0]  address;
  logic        control_write;
  logic        status_write;
  logic        table_write;
  logic [3:0]  avg_shift_shadow;
  logic        control_dirty;
  logic [2:0]  clear_next;
  logic        stopped_sync;
  logic        released_sync;
  logic [2:0]  sticky_sync;
  logic        control_acknowledge_sync;
  logic        clear_acknowledge_sync;
  logic        snapshot_acknowledge_sync;
  logic        access;
  logic        space_register;
  logic        space_table;
  logic        target_id;
  logic        target_control;
  logic        target_status;
  logic        target_counter;
  logic        access_error;
  logic        control_start;
  logic        clear_start;
  logic        snapshot_start;
  logic        snapshot_done;
  logic        snapshot_abort;
  logic [3:0]  avg_shift_written;
  logic [2:0]  clear_written;
  logic [2:0]  sticky_hidden;
  logic [2:0]  sticky_view;
  logic        pending;

  // synchronizers from the sample domain
  // These have no reset, so that they keep following the sample domain
  // through a fabric reset. The first transfer after hresetn then sees the
  // true status, and no handshake restarts while the other side still
  // acknowledges.
  synchronizer u_stopped_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (sample_stopped),
    .sync_out (stopped_sync)
  );

  synchronizer u_released_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (sample_released),
    .sync_out (released_sync)
  );

  synchronizer #(
    .WIDTH (3)
  ) u_sticky_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (sample_sticky),
    .sync_out (sticky_sync)
  );

  synchronizer u_control_acknowledge_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (control_acknowledge),
    .sync_out (control_acknowledge_sync)
  );

  synchronizer u_clear_acknowledge_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (clear_acknowledge),
    .sync_out (clear_acknowledge_sync)
  );

  synchronizer u_snapshot_acknowledge_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (snapshot_acknowledge),
    .sync_out (snapshot_acknowledge_sync)
  );

  // address phase decode
  assign access = hsel & htrans[1] & hready;
  assign space_register = ~haddr[11] & (haddr[10:5] == 6'd0);
  assign space_table = haddr[11];
  assign target_id = space_register & (haddr[4:2] == 3'd0);
  assign target_control = space_register & (haddr[4:2] == 3'd1);
  assign target_status = space_register & (haddr[4:2] == 3'd2);
  assign target_counter = space_register & ((haddr[4:2] == 3'd3) | (haddr[4:2] == 3'd4));

  assign access_error = (hsize != 3'b010)
                      | (haddr[1:0] != 2'b00)
                      | ~(target_id | target_control | target_status | target_counter | space_table)
                      | (hwrite & (target_id | target_counter))
                      | (space_table & ~stopped_sync)
                      | (~hwrite & target_counter & ~released_sync);

  // data phase
  assign snapshot_done = snapshot_request & snapshot_acknowledge_sync;
  assign snapshot_abort = ~released_sync;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      control_write <= 1'b0;
      status_write <= 1'b0;
      table_write <= 1'b0;
      tw_read <= 1'b0;
    end else begin
      control_write <= 1'b0;
      status_write <= 1'b0;
      table_write <= 1'b0;
      tw_read <= 1'b0;
      case (state)
        IDLE: begin
          hresp <= 1'b0;
          if (access && access_error) begin
            state <= ERROR;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else if (access && hwrite) begin
            control_write <= target_control;
            status_write <= target_status;
            table_write <= space_table;
          end else if (access && space_table) begin
            state <= TABLE_ISSUE;
            hreadyout <= 1'b0;
          end else if (access && target_counter) begin
            state <= COUNT;
            hreadyout <= 1'b0;
          end else if (access) begin
            state <= REGISTER;
            hreadyout <= 1'b0;
          end
        end
        REGISTER: begin
          state <= IDLE;
          hreadyout <= 1'b1;
        end
        TABLE_ISSUE: begin
          state <= TABLE_READ;
          tw_read <= 1'b1;
        end
        TABLE_READ: begin
          state <= TABLE_WAIT;
        end
        TABLE_WAIT: begin
          state <= TABLE_LOAD;
        end
        TABLE_LOAD: begin
          state <= IDLE;
          hreadyout <= 1'b1;
        end
        COUNT: begin
          if (snapshot_abort) begin
            state <= ERROR;
            hresp <= 1'b1;
          end else if (snapshot_done) begin
            state <= IDLE;
            hreadyout <= 1'b1;
          end
        end
        ERROR: begin
          state <= IDLE;
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      address <= '0;
    end else if (access) begin
      address <= haddr[10:2];
    end
  end

  // read data
  assign sticky_view = sticky_sync & ~sticky_hidden;
  assign pending = control_dirty | control_request | ~released_sync;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if (state == REGISTER) begin
      case (address[1:0])
        2'd0: hrdata <= IDENTITY;
        2'd1: hrdata <= {24'd0, avg_shift_shadow, 3'd0, control_enable};
        default: hrdata <= {21'd0, sticky_view, 5'd0, ~released_sync, pending, stopped_sync};
      endcase
    end else if (state == TABLE_LOAD) begin
      hrdata <= tw_rdata;
    end else if (state == COUNT && snapshot_done) begin
      hrdata <= snapshot_count;
    end
  end

  // twiddle table port
  // A write goes to the table in the cycle after its data phase, and a read
  // one cycle later still, so a read right behind a write sees the new word.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      tw_write <= 1'b0;
    end else begin
      tw_write <= table_write;
    end
  end

  always_ff @(posedge hclk) begin
    if (table_write) begin
      tw_wdata <= hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (table_write || state == TABLE_ISSUE) begin
      tw_addr <= address;
    end
  end

  // CONTROL and its transfer
  // The shadow takes every write. A transfer copies it into the held value
  // only when the previous handshake is idle, and control_dirty starts another
  // one for a write that came in meanwhile or a sample domain that was reset.
  assign avg_shift_written = (hwdata[7:4] > 4'd8) ? 4'd8 : hwdata[7:4];
  assign control_start = control_dirty & ~control_request & ~control_acknowledge_sync & released_sync;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      control_enable <= 1'b0;
      avg_shift_shadow <= 4'd4;
    end else if (control_write) begin
      control_enable <= hwdata[0];
      avg_shift_shadow <= avg_shift_written;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      control_dirty <= 1'b1;
    end else if (control_write || !released_sync) begin
      control_dirty <= 1'b1;
    end else if (control_start) begin
      control_dirty <= 1'b0;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      control_request <= 1'b0;
    end else if (control_start) begin
      control_request <= 1'b1;
    end else if (control_acknowledge_sync) begin
      control_request <= 1'b0;
    end
  end

  // The held values have no reset, so that a fabric reset never changes them
  // under a request that the sample domain may be taking.
  always_ff @(posedge hclk) begin
    if (control_start) begin
      control_avg_shift <= avg_shift_shadow;
    end
  end

  // write-1-to-clear
  // Clears written during a handshake collect in clear_next. Until the
  // handshake that carries a bit has returned to idle, reads show that bit as
  // 0, because its synchronized value can still be the one from before the clear.
  assign clear_written = status_write ? hwdata[10:8] : 3'b000;
  assign clear_start = (clear_next != 3'b000) & ~clear_request & ~clear_acknowledge_sync;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      clear_next <= '0;
    end else if (clear_start) begin
      clear_next <= clear_written;
    end else begin
      clear_next <= clear_next | clear_written;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      clear_request <= 1'b0;
    end else if (clear_start) begin
      clear_request <= 1'b1;
    end else if (clear_acknowledge_sync) begin
      clear_request <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (clear_start) begin
      clear_mask <= clear_next;
    end
  end

  assign sticky_hidden = clear_next | (clear_mask & {3{clear_request | clear_acknowledge_sync}});

  // counter snapshot
  assign snapshot_start = (state == COUNT) & ~snapshot_request & ~snapshot_acknowledge_sync & released_sync;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_start) begin
      snapshot_request <= 1'b1;
    end else if (snapshot_done || snapshot_abort) begin
      snapshot_request <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (snapshot_start) begin
      snapshot_select <= address[2];
    end
  end

  // protocol checks
  no_access_while_waiting: assert property (@(posedge hclk) disable iff (!hresetn) (state != IDLE) |-> !(hsel && htrans[1] && hready))
    else $error("%m: address phase accepted during a wait state");

  error_takes_two_cycles: assert property (@(posedge hclk) disable iff (!hresetn) (hresp && !hreadyout) |=> (hresp && hreadyout))
    else $error("%m: ERROR response without its second cycle");

  table_ports_apart: assert property (@(posedge hclk) disable iff (!hresetn) !(tw_read && tw_write))
    else $error("%m: table read and write in one cycle");

endmodule
