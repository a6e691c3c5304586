// colobus_spg scan shift bench

`timescale 1ns/1ps

module colobus_spg_scan_tb;

  localparam int CHAINS = 9;
  localparam int CLK_CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int CHECKED_BITS = 96;
  localparam real PERIOD_NS = 40.0;

  // Ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire resp_ready;
  wire sol_valid;
  wire [31:0] sol_data;
  wire [4:0] sol_bin;
  wire [7:0] sol_index;
  wire ring_out;

  // Hold the design in shift with both resets released
  colobus_spg dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .resp_valid (1'b0),
    .resp_data  (40'd0),
    .resp_last  (1'b0),
    .resp_ready (resp_ready),
    .sol_valid  (sol_valid),
    .sol_data   (sol_data),
    .sol_bin    (sol_bin),
    .sol_index  (sol_index),
    .sol_ready  (1'b0),
    .ring_clk   (ring_clk),
    .ring_rst_n (1'b1),
    .ring_in    (1'b0),
    .ring_shift (1'b0),
    .ring_update(1'b0),
    .ring_out   (ring_out),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int chain_length [CHAINS];
  string lengths_text;
  bit pattern [CHAINS][MAX_LENGTH + CHECKED_BITS];
  int error_count = 0;

  // Draw each chain's pattern from its own seed
  function automatic void draw_patterns();
    int unsigned state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
      for (int position = 0; position < MAX_LENGTH + CHECKED_BITS; position++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][position] = state[7];
      end
    end
  endfunction

  // Shift the chains of one clock together and compare each output with its pattern
  // Only one clock pulses at a time, so a flip-flop clocked from the other clock stops its chain.
  task automatic shift_chains(input bit on_ring_clk, input int first, input int last);
    int longest = 0;
    int matched [CHAINS];
    for (int chain = first; chain <= last; chain++) begin
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
      matched[chain] = 0;
    end
    for (int cycle = 0; cycle < longest + CHECKED_BITS; cycle++) begin
      for (int chain = first; chain <= last; chain++) scan_in[chain] = pattern[chain][cycle];
      #(PERIOD_NS / 4);
      if (on_ring_clk) ring_clk = 1'b1;
      else clk = 1'b1;
      #(PERIOD_NS / 2);
      if (on_ring_clk) ring_clk = 1'b0;
      else clk = 1'b0;
      #(PERIOD_NS / 4);

      // Check the bit that entered the chain its length before
      for (int chain = first; chain <= last; chain++) begin
        int position = cycle + 1 - chain_length[chain];
        if (position < 0 || position >= CHECKED_BITS) continue;
        if (scan_out[chain] !== pattern[chain][position]) begin
          error_count++;
          if (error_count <= 20)
            $display("scan: ERROR chain %0d edge %0d: scan_out %b, expected bit %0d = %b", chain, cycle + 1,
                     scan_out[chain], position, pattern[chain][position]);
        end else begin
          matched[chain]++;
        end
      end
    end
    for (int chain = first; chain <= last; chain++)
      $display("scan: chain %0d on %0s, %0d flip-flops, %0d of %0d bits back after %0d edges", chain,
               on_ring_clk ? "ring_clk" : "clk", chain_length[chain], matched[chain], CHECKED_BITS,
               chain_length[chain]);
  endtask

  initial begin : main
    // Read the lengths that the netlist's stitching gives
    if (!$value$plusargs("chain_lengths=%s", lengths_text) ||
        $sscanf(lengths_text, "%d,%d,%d,%d,%d,%d,%d,%d,%d", chain_length[0], chain_length[1], chain_length[2],
                chain_length[3], chain_length[4], chain_length[5], chain_length[6], chain_length[7],
                chain_length[8]) != CHAINS) begin
      $display("scan: ERROR +chain_lengths does not give %0d lengths", CHAINS);
      error_count++;
    end
    foreach (chain_length[chain])
      if (error_count == 0 && (chain_length[chain] < 1 || chain_length[chain] > MAX_LENGTH)) begin
        $display("scan: ERROR chain %0d length %0d out of range", chain, chain_length[chain]);
        error_count++;
      end

    if (error_count == 0) begin
      draw_patterns();
      $display("scan: shifting chains 0 to %0d on clk", CLK_CHAINS - 1);
      shift_chains(1'b0, 0, CLK_CHAINS - 1);
      $display("scan: shifting chain %0d on ring_clk", CHAINS - 1);
      shift_chains(1'b1, CLK_CHAINS, CHAINS - 1);
    end

    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

endmodule
