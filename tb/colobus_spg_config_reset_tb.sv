// colobus_spg configuration across rst_n

`timescale 1ns/1ps

module colobus_spg_config_reset_tb;

  localparam int MAX_CASES = 8;
  localparam int MAX_BEATS = 256;
  localparam int MAX_ENTRIES = 1024;
  localparam logic [11:0] DEFAULT_CONFIG = 12'hA7F;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real READY_LIMIT_PERIODS = 16.0;
  localparam real SETTLE_PERIODS = 17.0;
  localparam int BEAT_LIMIT_CYCLES = 1000;
  // The longest case here (K = 4, A = 1) sends its last entry 8,581 cycles after its first beat
  localparam int DRAIN_LIMIT_CYCLES = 12000;
  localparam int STRAY_CYCLES = 2000;
  localparam int MAX_ERRORS = 100;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic resp_valid = 1'b0;
  logic [39:0] resp_data = '0;
  logic resp_last = 1'b0;
  wire resp_ready;
  wire sol_valid;
  wire [31:0] sol_data;
  wire [4:0] sol_bin;
  wire [7:0] sol_index;
  logic sol_ready = 1'b1;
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

  // Run settings
  string test_name = "k_change";
  string cases_dir = "tests/cases/config_reset/";
  int unsigned seed = 1;
  real clk_period_ns = 8.333;
  real ring_phase_ns = 0.0;
  real drive_ns = 2.0;
  real ring_drive_ns = RING_PERIOD_NS / 4.0;
  real watchdog_us = 10000.0;
  int error_count = 0;
  string first_error = "";

  realtime clk_rise_time = -1.0;
  realtime ring_rise_time = -1.0;

  // Random numbers
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // Fraction of a period, kept off both ends
  function automatic real random_fraction();
    return 0.05 + 0.9 * real'(random_next() % 1000) / 1000.0;
  endfunction

  // Reporting
  function automatic void note(string text);
    $display("%12.3f ns  %s", $realtime, text);
  endfunction

  function automatic void fail(string text);
    error_count++;
    if (first_error == "") first_error = text;
    $display("%12.3f ns  ERROR: %s", $realtime, text);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors in %s, first: %s", error_count, test_name, first_error);
      $finish;
    end
  endfunction

  // Case vectors

  string case_name [MAX_CASES];
  logic [11:0] case_config [MAX_CASES];
  int case_beat_count [MAX_CASES];
  int case_entry_count [MAX_CASES];
  logic [40:0] case_beats [MAX_CASES][MAX_BEATS];
  logic [44:0] case_entries [MAX_CASES][MAX_ENTRIES];
  int case_total = 0;

  logic [11:0] config_file [0:0];
  logic [40:0] beat_file [MAX_BEATS];
  logic [44:0] entry_file [MAX_ENTRIES];

  function automatic int codes_of(logic [11:0] config_bits);
    return int'(config_bits[3:0]) + 1;
  endfunction

  function automatic int antennas_of(logic [11:0] config_bits);
    return int'(config_bits[6:4]) + 1;
  endfunction

  function automatic string config_text(logic [11:0] config_bits);
    return $sformatf("K=%0d A=%0d SHIFT=%0d", codes_of(config_bits), antennas_of(config_bits), config_bits[11:8]);
  endfunction

  function automatic int load_case(string name);
    int id;
    int codes;
    int per_bin;
    for (int n = 0; n < case_total; n++)
      if (case_name[n] == name) return n;
    if (case_total == MAX_CASES) begin
      fail("too many cases");
      return 0;
    end
    id = case_total++;
    case_name[id] = name;

    // Read the configuration, which sets the line counts
    config_file[0] = 'x;
    $readmemh({cases_dir, name, ".cfg.hex"}, config_file);
    case_config[id] = config_file[0];
    codes = codes_of(case_config[id]);
    per_bin = codes * (codes + 1) / 2;
    case_beat_count[id] = 16 * codes * antennas_of(case_config[id]);
    case_entry_count[id] = 32 * per_bin;
    if ($isunknown(case_config[id]) || case_config[id][7] || case_beat_count[id] > MAX_BEATS ||
        case_entry_count[id] > MAX_ENTRIES) begin
      fail({"bad or oversized configuration in ", name, ".cfg.hex"});
      case_beat_count[id] = 0;
      case_entry_count[id] = 0;
      return id;
    end
    $readmemh({cases_dir, name, ".resp.hex"}, beat_file, 0, case_beat_count[id] - 1);
    $readmemh({cases_dir, name, ".sol.hex"}, entry_file, 0, case_entry_count[id] - 1);

    // Check the files against the link rules
    for (int b = 0; b < case_beat_count[id]; b++) begin
      case_beats[id][b] = beat_file[b];
      if ($isunknown(beat_file[b]) || beat_file[b][40] != (b == case_beat_count[id] - 1))
        fail($sformatf("%s.resp.hex line %0d is not beat %0d of the burst", name, b + 2, b));
    end
    for (int n = 0; n < case_entry_count[id]; n++) begin
      case_entries[id][n] = entry_file[n];
      if ($isunknown(entry_file[n]) || int'(entry_file[n][44:40]) != n / per_bin ||
          int'(entry_file[n][39:32]) != n % per_bin)
        fail($sformatf("%s.sol.hex line %0d is not entry %0d of bin %0d", name, n + 2, n % per_bin, n / per_bin));
    end
    note($sformatf("case %s: %s, %0d beats, %0d entries", name, config_text(case_config[id]),
                   case_beat_count[id], case_entry_count[id]));
    return id;
  endfunction

  // Find a loaded case with the same beats on another configuration, or -1
  function automatic int twin_of(int id);
    bit same;
    for (int n = 0; n < case_total; n++) begin
      if (n == id || case_config[n] == case_config[id] || case_beat_count[n] != case_beat_count[id]) continue;
      same = 1'b1;
      for (int b = 0; b < case_beat_count[id]; b++)
        if (case_beats[n][b] !== case_beats[id][b]) same = 1'b0;
      if (same) return n;
    end
    return -1;
  endfunction

  // Clocks

  task automatic run_clk();
    int period_ps = $rtoi(clk_period_ns * 1000.0 + 0.5);
    int high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) * 1ps);
      clk_rise_time = $realtime;
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  endtask

  task automatic run_ring_clk();
    int period_ps = $rtoi(RING_PERIOD_NS * 1000.0 + 0.5);
    int high_ps = period_ps / 2;
    #(ring_phase_ns);
    forever begin
      ring_rise_time = $realtime;
      ring_clk = 1'b1;
      #(high_ps * 1ps);
      ring_clk = 1'b0;
      #((period_ps - high_ps) * 1ps);
    end
  endtask

  // Drive inputs a quarter period after the edge
  task automatic step();
    @(posedge clk);
    #(drive_ns);
  endtask

  task automatic steps(int count);
    repeat (count) step();
  endtask

  task automatic ring_step();
    @(posedge ring_clk);
    #(ring_drive_ns);
  endtask

  task automatic wait_until(realtime target);
    if (target > $realtime) #(target - $realtime);
  endtask

  // Link monitors

  logic resp_fire = 1'b0;
  bit in_burst = 1'b0;
  int reset_edges = 0;
  int beats_taken = 0;

  always @(posedge clk) begin
    resp_fire <= rst_n && resp_valid && resp_ready === 1'b1;
    if (!rst_n) begin
      in_burst <= 1'b0;
      if (reset_edges < 2) reset_edges <= reset_edges + 1;
      if (reset_edges >= 1 && (resp_ready !== 1'b0 || sol_valid !== 1'b0))
        fail($sformatf("resp_ready %b sol_valid %b while rst_n is low", resp_ready, sol_valid));
    end else begin
      reset_edges <= 0;
      if (in_burst && resp_ready !== 1'b1)
        fail($sformatf("resp_ready low inside a burst, resp_valid %b", resp_valid));
      if (resp_valid && resp_ready === 1'b1) begin
        in_burst <= !resp_last;
        beats_taken <= beats_taken + 1;
      end
      if ($isunknown({resp_ready, sol_valid}))
        fail($sformatf("unknown output: resp_ready %b sol_valid %b", resp_ready, sol_valid));
    end
  end

  // Time resp_ready's first rise after the release
  realtime release_time = 0.0;
  realtime ready_rise_time = -1.0;
  bit ready_watch = 1'b0;

  always @(posedge resp_ready)
    if (ready_watch && rst_n) begin
      ready_rise_time = $realtime;
      ready_watch = 1'b0;
    end

  // Scoreboard

  int expect_id = -1;
  int twin_id = -1;
  int entry_position = 0;
  int entry_mismatches = 0;
  int twin_matches = 0;
  int entries_taken = 0;
  int bursts_checked = 0;

  function automatic string entry_text(logic [44:0] entry);
    return $sformatf("bin %0d index %0d data %08h", entry[44:40], entry[39:32], entry[31:0]);
  endfunction

  function automatic void expect_case(int id);
    expect_id = id;
    twin_id = twin_of(id);
    entry_position = 0;
    entry_mismatches = 0;
    twin_matches = 0;
  endfunction

  function automatic void take_entry(logic [44:0] entry);
    logic [44:0] expected;
    entries_taken++;
    if (expect_id < 0 || entry_position >= case_entry_count[expect_id]) begin
      fail({"entry with none expected: ", entry_text(entry)});
      return;
    end
    expected = case_entries[expect_id][entry_position];
    if (entry !== expected) begin
      entry_mismatches++;
      if (twin_id >= 0 && entry === case_entries[twin_id][entry_position]) twin_matches++;
      if (entry_mismatches <= 3)
        fail($sformatf("case %s entry %0d: got %s, expected %s", case_name[expect_id], entry_position,
                       entry_text(entry), entry_text(expected)));
    end
    entry_position++;
  endfunction

  always @(posedge clk)
    if (rst_n && sol_valid === 1'b1 && sol_ready) take_entry({sol_bin, sol_index, sol_data});

  // Estimator

  task automatic idle_inputs();
    logic [63:0] noise = {random_next(), random_next()};
    resp_valid = 1'b0;
    resp_last = noise[40];
    resp_data = noise[39:0];
  endtask

  // Offer one beat until it is taken, giving up after BEAT_LIMIT_CYCLES
  task automatic offer_beat(input logic [40:0] beat, output bit taken);
    int waited = 0;
    resp_valid = 1'b1;
    resp_last = beat[40];
    resp_data = beat[39:0];
    taken = 1'b0;
    while (!taken && waited < BEAT_LIMIT_CYCLES) begin
      step();
      waited++;
      taken = resp_fire;
    end
  endtask

  task automatic send_flush_beat(output bit taken);
    logic [63:0] noise = {random_next(), random_next()};
    offer_beat({1'b1, noise[39:0]}, taken);
    idle_inputs();
    if (!taken) fail($sformatf("flush beat not taken in %0d cycles", BEAT_LIMIT_CYCLES));
  endtask

  // Send a well-formed burst on consecutive cycles, returning the edge that took its first beat
  task automatic send_burst(input int id, output realtime first_time);
    bit taken;
    first_time = -1.0;
    for (int b = 0; b < case_beat_count[id]; b++) begin
      offer_beat(case_beats[id][b], taken);
      if (!taken) begin
        fail($sformatf("case %s beat %0d not taken in %0d cycles", case_name[id], b, BEAT_LIMIT_CYCLES));
        break;
      end
      if (b == 0) first_time = $realtime - drive_ns;
    end
    idle_inputs();
  endtask

  // Wait for every entry of the expected case, then close the expectation
  task automatic check_entries();
    int waited = 0;
    int count = case_entry_count[expect_id];
    while (entry_position < count && waited < DRAIN_LIMIT_CYCLES) begin
      step();
      waited++;
    end
    if (entry_position < count)
      fail($sformatf("%0d of %0d entries of case %s arrived in %0d cycles", entry_position, count,
                     case_name[expect_id], DRAIN_LIMIT_CYCLES));
    if (entry_mismatches > 0)
      fail($sformatf("%0d of %0d entries of case %s differ from the model%s", entry_mismatches, entry_position,
                     case_name[expect_id], twin_id < 0 ? "" :
                     $sformatf(", %0d of them equal case %s (%s)", twin_matches, case_name[twin_id],
                               config_text(case_config[twin_id]))));
    if (entry_position == count && entry_mismatches == 0)
      note($sformatf("case %s: all %0d entries match the model", case_name[expect_id], count));
    bursts_checked++;
    expect_id = -1;
    twin_id = -1;
  endtask

  // Ring master

  logic [11:0] ring_config = DEFAULT_CONFIG;
  realtime last_update_time = 0.0;
  logic ring_out_at_edge = 1'b0;

  always @(posedge ring_clk) ring_out_at_edge <= ring_out;

  // Shift a word in least significant bit first, returning the bits that came out
  task automatic ring_shift_word(input logic [15:0] word, output logic [15:0] seen);
    for (int i = 0; i < 16; i++) begin
      ring_shift = 1'b1;
      ring_in = word[i];
      ring_step();
      seen[i] = ring_out_at_edge;
    end
    ring_shift = 1'b0;
    ring_in = 1'b0;
  endtask

  task automatic ring_pulse_update();
    ring_update = 1'b1;
    ring_step();
    ring_update = 1'b0;
    last_update_time = $realtime - ring_drive_ns;
  endtask

  task automatic ring_load(input logic [11:0] config_bits);
    logic [15:0] seen;
    ring_shift_word({4'(random_next()), config_bits}, seen);
    ring_pulse_update();
    ring_config = config_bits;
    note($sformatf("ring update to %s", config_text(config_bits)));
  endtask

  task automatic ring_write(input logic [11:0] config_bits);
    ring_step();
    ring_load(config_bits);
  endtask

  task automatic wait_settled();
    while ($realtime < last_update_time + SETTLE_PERIODS * RING_PERIOD_NS) ring_step();
  endtask

  // Capture the status and shift it out, writing the configuration back unchanged
  task automatic check_discards();
    logic [15:0] seen;
    ring_step();
    ring_pulse_update();
    ring_shift_word({4'h0, ring_config}, seen);
    note($sformatf("ring read %04h: DISCARDS %0d, SATURATED %b, %s", seen, seen[15:12], seen[7],
                   config_text({seen[11:8], 1'b0, seen[6:0]})));
    if (seen[15:12] !== 4'd0) fail($sformatf("DISCARDS read %0d, expected 0", seen[15:12]));
    if ({seen[11:8], seen[6:0]} !== {ring_config[11:8], ring_config[6:0]})
      fail($sformatf("ring read back %s, expected %s", config_text({seen[11:8], 1'b0, seen[6:0]}),
                     config_text(ring_config)));
  endtask

  // Resets

  // Wait until at least half a nanosecond clear of both clocks' rising edges
  task automatic clear_of_edges();
    real since_clk;
    real since_ring;
    forever begin
      since_clk = $realtime - clk_rise_time;
      since_ring = $realtime - ring_rise_time;
      if (since_clk > 0.5 && since_clk < clk_period_ns - 0.5 &&
          since_ring > 0.5 && since_ring < RING_PERIOD_NS - 0.5) return;
      #1.0;
    end
  endtask

  task automatic set_rst_n(logic value);
    clear_of_edges();
    rst_n = value;
  endtask

  // Rounds

  // A round checks a burst on old_id, writes early_id (if not -1) early_lead ring_clk periods before rst_n
  // falls and late_id (if not -1) with its update on edge late_edge of the reset. rst_n rises release_delay
  // periods after the late update, or after the assertion when there is none. The burst on the last
  // configuration written is offered no earlier than burst_delay periods after the release.
  typedef struct {
    int old_id;
    int early_id;
    real early_lead;
    int late_id;
    int late_edge;
    real release_delay;
    real burst_delay;
  } round_t;

  function automatic round_t new_round(int old_id);
    round_t round;
    round.old_id = old_id;
    round.early_id = -1;
    round.early_lead = 0.0;
    round.late_id = -1;
    round.late_edge = 0;
    round.release_delay = 0.0;
    round.burst_delay = 0.0;
    return round;
  endfunction

  int rounds_run = 0;
  real slowest_ready = 0.0;

  task automatic run_round(input round_t round);
    int due = round.late_id >= 0 ? round.late_id : round.early_id >= 0 ? round.early_id : round.old_id;
    realtime assert_time;
    realtime first_time;
    real ready_periods;
    bit taken;
    rounds_run++;
    note($sformatf("round %0d: %s in use, %s%s, burst of case %s", rounds_run, case_name[round.old_id],
                   round.early_id < 0 ? "" : $sformatf("%s written %0.2f periods before rst_n, ",
                                                        case_name[round.early_id], round.early_lead),
                   round.late_id < 0 ? "no update during the reset" :
                   $sformatf("%s written on edge %0d of the reset", case_name[round.late_id], round.late_edge),
                   case_name[due]));

    // Put the old configuration in use and check it
    ring_write(case_config[round.old_id]);
    wait_settled();
    note($sformatf("burst of case %s on the configuration before the reset", case_name[round.old_id]));
    expect_case(round.old_id);
    send_burst(round.old_id, first_time);
    check_entries();

    // Assert rst_n, inside the early update's handshake if there is one
    if (round.early_id >= 0) begin
      ring_write(case_config[round.early_id]);
      wait_until(last_update_time + round.early_lead * RING_PERIOD_NS);
    end else begin
      @(posedge ring_clk);
      #(random_fraction() * RING_PERIOD_NS);
    end
    set_rst_n(1'b0);
    assert_time = $realtime;
    note("rst_n asserted");

    // Shift during the reset so that the update lands on the chosen edge
    if (round.late_id >= 0) begin
      repeat (round.late_edge - 17) @(posedge ring_clk);
      #(ring_drive_ns);
      ring_load(case_config[round.late_id]);
      note($sformatf("update %0.2f ring_clk periods into the reset",
                     (last_update_time - assert_time) / RING_PERIOD_NS));
    end

    // Release with the flush beat already offered
    wait_until((round.late_id >= 0 ? last_update_time : assert_time) + round.release_delay * RING_PERIOD_NS);
    set_rst_n(1'b1);
    release_time = $realtime;
    ready_rise_time = -1.0;
    ready_watch = 1'b1;
    note($sformatf("rst_n released %0.2f ring_clk periods after the last update, %0.2f after the assertion, %s",
                   (release_time - last_update_time) / RING_PERIOD_NS, (release_time - assert_time) / RING_PERIOD_NS,
                   $sformatf("%0.1f ns after a ring_clk edge", release_time - ring_rise_time)));
    send_flush_beat(taken);
    ready_watch = 1'b0;
    if (!taken) return;
    ready_periods = (ready_rise_time - release_time) / RING_PERIOD_NS;
    note($sformatf("resp_ready rose %0.2f ring_clk periods (%0d clk cycles) after the release", ready_periods,
                   $rtoi((ready_rise_time - release_time) / clk_period_ns)));
    if (ready_periods > slowest_ready) slowest_ready = ready_periods;
    if (ready_periods > READY_LIMIT_PERIODS)
      fail($sformatf("resp_ready rose %0.2f ring_clk periods after the release, over %0.0f", ready_periods,
                     READY_LIMIT_PERIODS));

    // Burst on the configuration written last
    while ($realtime < release_time + round.burst_delay * RING_PERIOD_NS) step();
    expect_case(due);
    send_burst(due, first_time);
    note($sformatf("burst of case %s (%s) taken from %0.2f ring_clk periods after the release, %0.2f %s",
                   case_name[due], config_text(case_config[due]), (first_time - release_time) / RING_PERIOD_NS,
                   (first_time - last_update_time) / RING_PERIOD_NS, "after the update"));
    check_entries();
    check_discards();
  endtask

  // Start-up

  task automatic start_up();
    bit taken;
    repeat (3) @(posedge ring_clk);
    #(0.45 * RING_PERIOD_NS);
    ring_rst_n = 1'b1;
    last_update_time = $realtime + 2.0 * RING_PERIOD_NS;
    steps(7);
    set_rst_n(1'b1);
    note("resets released");
    send_flush_beat(taken);
    note("flush beat taken");
  endtask

  // Tests

  // Code count changes during the reset
  task automatic test_k_change();
    int old_id = load_case("cfgreset_k2");
    int new_id = load_case("cfgreset_k4");
    round_t round;
    start_up();
    for (int n = 0; n < 6; n++) begin
      round = new_round(old_id);
      round.late_id = new_id;
      round.late_edge = 40;
      round.release_delay = 19.5 + random_fraction();
      run_round(round);
    end
  endtask

  // SHIFT alone changes during the reset, on chips that saturate at the old SHIFT
  task automatic test_shift_change();
    int old_id = load_case("cfgreset_s5");
    int new_id = load_case("cfgreset_s13");
    round_t round;
    start_up();
    for (int n = 0; n < 6; n++) begin
      round = new_round(old_id);
      round.late_id = new_id;
      round.late_edge = 40;
      round.release_delay = 19.5 + random_fraction();
      run_round(round);
    end
  endtask

  // rst_n falls while an update's handshake runs, with and without a second update during the reset
  task automatic test_handshake();
    int k2 = load_case("cfgreset_k2");
    int k3 = load_case("cfgreset_k3");
    int k4 = load_case("cfgreset_k4");
    int s5 = load_case("cfgreset_s5");
    int s13 = load_case("cfgreset_s13");
    int early [5] = '{k3, s5, k4, k4, s13};
    int late [5] = '{k4, s13, k3, -1, -1};
    int late_edges [5] = '{20, 24, 30, 0, 0};
    real release_delays [5] = '{18.0, 16.5, 21.0, 20.0, 6.0};
    round_t round;
    start_up();
    for (int n = 0; n < 10; n++) begin
      round = new_round(n < 5 ? k2 : k3);
      round.early_id = early[n % 5];
      round.early_lead = 1.0 + 2.0 * (n + random_fraction()) / 10.0;
      round.late_id = late[n % 5];
      round.late_edge = late_edges[n % 5];
      round.release_delay = release_delays[n % 5] + random_fraction() - 0.5;
      if (round.early_id == round.old_id || round.late_id == round.old_id) round.old_id = k2;
      run_round(round);
    end
  endtask

  // Random update and release times, and updates just before the release
  task automatic test_sweep();
    int pool [4];
    int old_id;
    int new_id;
    round_t round;
    pool[0] = load_case("cfgreset_k2");
    pool[1] = load_case("cfgreset_k3");
    pool[2] = load_case("cfgreset_k4");
    pool[3] = load_case("cfgreset_s13");
    start_up();
    for (int n = 0; n < 24; n++) begin
      old_id = pool[random_range(0, 3)];
      do new_id = pool[random_range(0, 3)]; while (new_id == old_id);
      round = new_round(old_id);
      round.late_id = new_id;
      if (n < 18) begin
        round.late_edge = random_range(19, 48);
        round.release_delay = random_range(17, 26) + random_fraction();
        round.burst_delay = random_range(0, 1) == 0 ? 0.0 : random_range(1, 5) + random_fraction();
      end else begin
        // The update just before the release may still be crossing, so the burst waits 16 periods from it
        round.late_edge = random_range(20, 40);
        round.release_delay = 0.3 + 2.4 * random_fraction();
        round.burst_delay = 16.5 - round.release_delay + random_range(0, 3);
      end
      run_round(round);
    end
  endtask

  // Run

  initial begin : main
    int sum;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    if (cases_dir.len() != 0 && cases_dir[cases_dir.len() - 1] != "/") cases_dir = {cases_dir, "/"};

    // Derive the ring_clk phase and the random stream from the run's name and seed
    sum = int'(seed) * 7;
    for (int i = 0; i < test_name.len(); i++) sum += test_name[i] * (i + 3);
    ring_phase_ns = 1.0 + 0.37 * clk_period_ns + 1.713 * (sum % 23);
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    drive_ns = clk_period_ns / 4.0;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1) ^ (32'(sum) << 8);
    $display("test %s seed %0d clk %0.3f ns ring_clk %0.3f ns phase %0.3f ns cases %s", test_name, seed,
             clk_period_ns, RING_PERIOD_NS, ring_phase_ns, cases_dir);

    // Pull both resets low before the first clock edge, so that asynchronous resets see an edge
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    idle_inputs();

    fork
      run_clk();
      run_ring_clk();
      begin
        #(watchdog_us * 1us);
        $display("BENCH FAIL watchdog after %0.0f us in %s", watchdog_us, test_name);
        $finish;
      end
    join_none

    case (test_name)
      "k_change":     test_k_change();
      "shift_change": test_shift_change();
      "handshake":    test_handshake();
      "sweep":        test_sweep();
      default:        fail({"unknown test ", test_name});
    endcase

    // Wait for stray entries
    note("waiting for stray entries");
    steps(STRAY_CYCLES);
    note($sformatf("%0d rounds, %0d bursts checked, %0d entries, %0d beats taken, %0d errors", rounds_run,
                   bursts_checked, entries_taken, beats_taken, error_count));
    note($sformatf("resp_ready rose at most %0.2f ring_clk periods after a release", slowest_ready));
    if (rounds_run == 0 && error_count == 0) fail("no round was run");
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in %s, first: %s", error_count, test_name, first_error);
    $finish;
  end

endmodule
