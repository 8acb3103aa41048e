`timescale 1ns/1ps
// Scan shift through the 16 stitched chains of the gate-level ofdr_combiner.
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real SHIFT_PERIOD = 40.0;
  localparam int MARGIN = 128;
  localparam int MAX_BITS = 1 << 14;
  localparam int REPORT_LIMIT = 4;

  // Chain table from the netlist: {hclk domain, inverting, length}
  logic [17:0] chain_table [CHAINS];
  int          length [CHAINS];
  logic        fabric [CHAINS];
  logic        inverting [CHAINS];
  int          shift_bits;

  // design ports
  logic        clk_sample;
  logic        rst_sample_n;
  logic [31:0] out_data;
  logic        out_valid;
  logic        out_last;
  logic        hclk;
  logic        hresetn;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // Functional inputs stay at zero through the shift
  ofdr_combiner dut (
    .clk_sample     (clk_sample),
    .rst_sample_n   (rst_sample_n),
    .in_sample_a    (14'd0),
    .in_sample_b    (14'd0),
    .in_phase       (16'd0),
    .in_delay       (4'd0),
    .in_sweep_start (1'b0),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_last       (out_last),
    .out_ready      (1'b1),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (1'b0),
    .haddr          (12'd0),
    .htrans         (2'b00),
    .hwrite         (1'b0),
    .hsize          (3'b010),
    .hburst         (3'b000),
    .hprot          (4'b0011),
    .hwdata         (32'd0),
    .hready         (1'b1),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks at the shift period; hclk 10 ns behind, since the chains never cross domains
  logic shifting;

  initial begin
    clk_sample = 1'b0;
    wait (shifting);
    forever begin
      #(SHIFT_PERIOD / 2.0);
      clk_sample = ~clk_sample;
    end
  end

  initial begin
    hclk = 1'b0;
    wait (shifting);
    #10.0;
    forever begin
      #(SHIFT_PERIOD / 2.0);
      hclk = ~hclk;
    end
  end

  // Pattern: a 32-bit xorshift sequence for each chain
  logic pattern [CHAINS][MAX_BITS];

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Shift: scan_in changes and scan_out is read on the falling edge of the chain's clock.
  // After rising edge e, scan_out must show the bit that went in at edge e - length + 1.
  int edges [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int done;

  task automatic shift_step(input int chain);
    int edge_index;
    logic expected;
    edge_index = edges[chain];
    if (edge_index >= shift_bits) begin
      return;
    end
    // Every flop starts unknown, so a chain shorter than its length shows a known bit here
    if (edge_index == length[chain] - 2 && !$isunknown(scan_out[chain])) begin
      mismatches[chain]++;
      $display("SCAN SHIFT MISMATCH chain %0d edge %0d: scan_out %b before the first bit is due", chain,
               edge_index, scan_out[chain]);
    end
    if (edge_index >= length[chain] - 1) begin
      expected = pattern[chain][edge_index - length[chain] + 1] ^ inverting[chain];
      compared[chain]++;
      if (scan_out[chain] !== expected) begin
        if (mismatches[chain] == 0) begin
          first_mismatch[chain] = edge_index;
        end
        mismatches[chain]++;
        if (mismatches[chain] <= REPORT_LIMIT) begin
          $display("SCAN SHIFT MISMATCH chain %0d edge %0d: scan_out %b, expected %b", chain, edge_index,
                   scan_out[chain], expected);
        end
      end
    end
    if (edge_index + 1 < shift_bits) begin
      scan_in[chain] <= pattern[chain][edge_index + 1];
    end else begin
      scan_in[chain] <= 1'b0;
      if (edge_index + 1 == shift_bits) begin
        done++;
      end
    end
    edges[chain] = edge_index + 1;
  endtask

  always @(negedge clk_sample) begin
    if (shifting) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!fabric[chain]) begin
          shift_step(chain);
        end
      end
    end
  end

  always @(negedge hclk) begin
    if (shifting) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (fabric[chain]) begin
          shift_step(chain);
        end
      end
    end
  end

  string chains_file;
  int    seed;
  int    longest;
  int    failed;
  logic [31:0] state;

  initial begin
    shifting = 1'b0;
    done = 0;
    failed = 0;

    // Shift mode: resets held inactive, the sample reset through the scan_mode bypass
    scan_mode = 1'b1;
    scan_en = 1'b1;
    rst_sample_n = 1'b1;
    hresetn = 1'b1;
    scan_in = '0;

    if (!$value$plusargs("chains=%s", chains_file)) begin
      chains_file = "build/scan_shift/chains.hex";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_table[chain] = 'x;
    end
    $readmemh(chains_file, chain_table);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_table[chain]) || chain_table[chain][15:0] == 0) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d in %s", chain, chains_file);
        failed++;
      end
      fabric[chain] = chain_table[chain][17];
      inverting[chain] = chain_table[chain][16];
      length[chain] = int'(chain_table[chain][15:0]);
      edges[chain] = 0;
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    shift_bits = longest + MARGIN;
    if (failed != 0 || shift_bits > MAX_BITS) begin
      $error("SCAN SHIFT FAIL: chain table unusable (longest chain %0d)", longest);
      $finish;
    end

    state = 32'h9e37_79b9 ^ 32'(seed);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < shift_bits; bit_index++) begin
        state = xorshift(state);
        pattern[chain][bit_index] = state[31];
      end
      scan_in[chain] = pattern[chain][0];
    end

    #5.0;
    shifting = 1'b1;
    wait (done == CHAINS);
    #(SHIFT_PERIOD);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %0d flops on %s%s, %0d bits shifted, %0d compared, %0d mismatches%s", chain,
               length[chain], fabric[chain] ? "hclk" : "clk_sample", inverting[chain] ? " (inverting)" : "",
               shift_bits, compared[chain], mismatches[chain],
               mismatches[chain] != 0 ? $sformatf(", first at edge %0d", first_mismatch[chain]) : "");
      if (mismatches[chain] != 0 || compared[chain] != shift_bits - length[chain] + 1) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d bits each", CHAINS, shift_bits);
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(SHIFT_PERIOD * (MAX_BITS + 100));
    $error("SCAN SHIFT FAIL: watchdog, %0d of %0d chains done", done, CHAINS);
    $finish;
  end

endmodule
