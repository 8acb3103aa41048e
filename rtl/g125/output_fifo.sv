// Output FIFO and the east stream registers, on the free-running clock.
// out_ready feeds only its own register and the load enable of the pin
// registers, so the FIFO learns of a take one cycle after the edge. Its
// pointers are therefore kept as of the last cycle and corrected by that
// take, and the credit count tells the reader how many more words it may
// send into the datapath. The credit test is kept as two flags of the
// registered count, so that read_allow is two gates from the registers.
module output_fifo #(
  parameter int DEPTH = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  // datapath
  input  logic        issue,
  output logic        read_allow,
  input  logic        write,
  input  logic [31:0] write_data,
  input  logic        write_last,

  // east stream
  output logic [31:0] out_data,
  output logic        out_valid,
  output logic        out_last,
  input  logic        out_ready,
  output logic        delivered
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [32:0]              storage [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] head_q;
  logic [COUNT_WIDTH-1:0]   count_q;
  logic [COUNT_WIDTH-1:0]   used_q;
  logic                     room_q;
  logic                     edge_q;
  logic                     avail_q;
  logic                     ready_q;
  logic                     valid_d;
  logic                     last_d;

  logic                     taken;
  logic [POINTER_WIDTH-1:0] head;
  logic [COUNT_WIDTH-1:0]   count;
  logic [COUNT_WIDTH-1:0]   used;
  logic [COUNT_WIDTH-1:0]   used_next;
  logic                     load;
  logic                     refill;
  logic [32:0]              head_word;

  function automatic logic [POINTER_WIDTH-1:0] next_entry(input logic [POINTER_WIDTH-1:0] pointer);
    return (pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : pointer + POINTER_WIDTH'(1);
  endfunction

  // state of this cycle: the registers less the word the pins took at the last edge
  assign taken = (ready_q | ~valid_d) & avail_q;
  assign head = taken ? next_entry(head_q) : head_q;
  assign count = count_q - COUNT_WIDTH'(taken);
  assign used = used_q - COUNT_WIDTH'(taken);
  assign used_next = used + COUNT_WIDTH'(issue);

  // used < DEPTH, from room_q = (used_q < DEPTH) and edge_q = (used_q == DEPTH)
  assign read_allow = room_q | (edge_q & taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      head_q <= '0;
      count_q <= '0;
      used_q <= '0;
      room_q <= 1'b1;
      edge_q <= 1'b0;
      avail_q <= 1'b0;
      ready_q <= 1'b0;
      valid_d <= 1'b0;
      last_d <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= next_entry(write_pointer);
      end
      head_q <= head;
      count_q <= count + COUNT_WIDTH'(write);
      used_q <= used_next;
      room_q <= used_next < COUNT_WIDTH'(DEPTH);
      edge_q <= used_next == COUNT_WIDTH'(DEPTH);
      avail_q <= count != '0;
      ready_q <= out_ready;
      valid_d <= out_valid;
      last_d <= out_last;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      storage[write_pointer] <= {write_last, write_data};
    end
  end

  // The head is read by comparing it with each legal index, so a pointer value
  // past the last entry, which the pointer logic never makes, reads entry 0
  // instead of an undefined word.
  always_comb begin
    head_word = storage[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (head == POINTER_WIDTH'(i)) begin
        head_word = storage[i];
      end
    end
  end

  // pin registers
  assign load = out_ready | ~out_valid;
  assign refill = count != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= refill;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      out_last <= 1'b0;
    end else if (load && refill) begin
      {out_last, out_data} <= head_word;
    end
  end

  assign delivered = ready_q & valid_d & last_d;

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    write |-> count < COUNT_WIDTH'(DEPTH))
    else $error("%m: write into a full output FIFO");

  pointers_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    int'(head) < DEPTH && int'(write_pointer) < DEPTH)
    else $error("%m: FIFO pointer past the last entry");

  credit_flags: assert property (@(posedge clk) disable iff (!rst_n)
    room_q == (used_q < COUNT_WIDTH'(DEPTH)) && edge_q == (used_q == COUNT_WIDTH'(DEPTH)))
    else $error("%m: credit flags disagree with the count");

  credit_covers_words: assert property (@(posedge clk) disable iff (!rst_n)
    count <= used)
    else $error("%m: more words stored than sent");

endmodule
