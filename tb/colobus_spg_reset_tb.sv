// colobus_spg known outputs after reset

`timescale 1ns/1ps

module colobus_spg_reset_tb;

  localparam real CLK_PERIOD_NS = 8.333;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_PHASE_NS = 13.7;
  localparam int BEATS = 16;
  localparam int ENTRIES = 32;
  localparam int CYCLE_LIMIT = 12000;
  localparam int IDLE_CYCLES = 500;
  localparam logic [11:0] CONFIG = 12'hA00;
  localparam int MAX_ERRORS = 20;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic resp_valid = 1'b0;
  logic [39:0] resp_data = 'x;
  logic resp_last = 1'bx;
  wire resp_ready;
  wire sol_valid;
  wire [31:0] sol_data;
  wire [4:0] sol_bin;
  wire [7:0] sol_index;
  logic sol_ready = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic ring_in = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  wire ring_out;
  wire [8:0] scan_out;

  colobus_spg dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .resp_valid (resp_valid),
    .resp_data  (resp_data),
    .resp_last  (resp_last),
    .resp_ready (resp_ready),
    .sol_valid  (sol_valid),
    .sol_data   (sol_data),
    .sol_bin    (sol_bin),
    .sol_index  (sol_index),
    .sol_ready  (sol_ready),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_shift (ring_shift),
    .ring_update(ring_update),
    .ring_out   (ring_out),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (9'd0),
    .scan_out   (scan_out)
  );

  bit clk_released = 1'b0;
  bit ring_released = 1'b0;
  int error_count = 0;
  int clk_checks = 0;
  int ring_checks = 0;
  int entries_taken = 0;
  int beats_taken = 0;
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void fail(string text);
    error_count++;
    if (error_count <= MAX_ERRORS) $display("%12.3f ns  ERROR: %s", $realtime, text);
  endfunction

  // Clocks
  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  // Check the control outputs between edges, once each reset has ended
  always @(negedge clk)
    if (clk_released) begin
      clk_checks++;
      if ($isunknown({resp_ready, sol_valid, sol_bin, sol_index, scan_out}))
        fail($sformatf("unknown control output: resp_ready %b sol_valid %b sol_bin %b sol_index %b scan_out %b",
                       resp_ready, sol_valid, sol_bin, sol_index, scan_out));
      if (sol_valid === 1'b1 && $isunknown(sol_data)) fail($sformatf("sol_data %h while sol_valid is high", sol_data));
    end

  always @(negedge ring_clk)
    if (ring_released) begin
      ring_checks++;
      if ($isunknown(ring_out)) fail("ring_out is unknown");
    end

  // Count what crosses the links
  logic resp_fire = 1'b0;

  always @(posedge clk) begin
    resp_fire <= rst_n && resp_valid && resp_ready === 1'b1;
    if (rst_n && resp_valid && resp_ready === 1'b1) beats_taken <= beats_taken + 1;
    if (rst_n && sol_valid === 1'b1 && sol_ready) entries_taken <= entries_taken + 1;
  end

  // Drive inputs a quarter period after the edge
  task automatic step();
    @(posedge clk);
    #(CLK_PERIOD_NS / 4);
  endtask

  task automatic ring_step();
    @(posedge ring_clk);
    #(RING_PERIOD_NS / 4);
  endtask

  // Offer one beat until it is taken, with unknown data between beats
  task automatic send_beat(input logic [39:0] data, input logic last, input int limit);
    int waited = 0;
    resp_valid = 1'b1;
    resp_data = data;
    resp_last = last;
    do begin
      step();
      waited++;
    end while (!resp_fire && waited < limit);
    if (!resp_fire) fail($sformatf("beat not taken in %0d cycles", limit));
    resp_valid = 1'b0;
    resp_data = 'x;
    resp_last = 1'bx;
  endtask

  // Write the configuration least significant bit first, then take it
  task automatic ring_write(input logic [11:0] config_bits);
    logic [15:0] word = {4'h0, config_bits};
    ring_step();
    for (int i = 0; i < 16; i++) begin
      ring_shift = 1'b1;
      ring_in = word[i];
      ring_step();
    end
    ring_shift = 1'b0;
    ring_in = 1'b0;
    ring_update = 1'b1;
    ring_step();
    ring_update = 1'b0;
  endtask

  // Move the solver's ready at random, mostly high
  initial begin : solver
    forever begin
      step();
      sol_ready = random_next() % 4 != 0;
    end
  end

  initial begin : main
    int waited;
    $display("reset: clk %0.3f ns, ring_clk %0.3f ns, design from unknown state", CLK_PERIOD_NS, RING_PERIOD_NS);

    // Give both resets a real falling edge before the first clock edge
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // Release the ring reset first, then the main reset, each away from its clock edge
    repeat (3) @(posedge ring_clk);
    #(RING_PERIOD_NS * 0.45);
    ring_rst_n = 1'b1;
    ring_released = 1'b1;
    $display("%12.3f ns  ring_rst_n released", $realtime);
    repeat (7) step();
    #(CLK_PERIOD_NS * 0.3);
    rst_n = 1'b1;
    clk_released = 1'b1;
    $display("%12.3f ns  rst_n released", $realtime);

    // Configure one code and one antenna
    repeat (2) ring_step();
    ring_write(CONFIG);
    $display("%12.3f ns  ring write %h", $realtime, CONFIG);

    // Let the configuration reach the holding register, which takes up to 16 ring_clk periods
    repeat (20) ring_step();

    // Send the flush beat, which waits for the configuration, then a burst of one response
    send_beat(40'(random_next()), 1'b1, 2000);
    $display("%12.3f ns  flush beat taken", $realtime);
    for (int beat = 0; beat < BEATS; beat++)
      send_beat({8'(random_next()), 32'(random_next())}, beat == BEATS - 1, 100);
    $display("%12.3f ns  burst of %0d beats sent", $realtime, BEATS);

    // Wait for every entry, then idle
    waited = 0;
    while (entries_taken < ENTRIES && waited < CYCLE_LIMIT) begin
      step();
      waited++;
    end
    $display("%12.3f ns  %0d entries taken after %0d cycles", $realtime, entries_taken, waited);
    if (entries_taken != ENTRIES) fail($sformatf("%0d entries taken, expected %0d", entries_taken, ENTRIES));
    repeat (IDLE_CYCLES) step();
    if (entries_taken != ENTRIES) fail($sformatf("%0d entries taken in all, expected %0d", entries_taken, ENTRIES));

    $display("%12.3f ns  %0d clk and %0d ring_clk checks, %0d beats, %0d entries, %0d errors", $realtime, clk_checks,
             ring_checks, beats_taken, entries_taken, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

endmodule
