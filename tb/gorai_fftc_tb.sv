// Gorai-FFTC cluster testbench
module gorai_fftc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Transform and cluster sizes
  localparam int BEATS = 1024;
  localparam int ENGINES = 8;
  localparam int CASES = 4;
  localparam string CASE_NAMES [CASES] = '{"random_full", "random_quarter", "impulse_tone", "dc_nyquist"};

  // Ring frame codes
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_BLOCKED = 2'd1;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd2;
  localparam logic [3:0] STATION_CLUSTER = 4'd8;
  localparam logic [3:0] STATION_BROADCAST = 4'd15;

  // Cluster station registers
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0001;
  localparam logic [15:0] ERRORS = 16'h0002;
  localparam logic [15:0] TRANSFORMS = 16'h0003;
  localparam logic [15:0] POSITION = 16'h0004;
  localparam logic [31:0] CTRL_RUN = 32'h1;
  localparam logic [31:0] CTRL_POWER_OFF = 32'h2;
  localparam logic [31:0] CTRL_POWER_ON = 32'h4;
  localparam logic [31:0] CTRL_ABORT = 32'h8;
  localparam logic [3:0] STATE_OFF = 4'd0;
  localparam logic [3:0] STATE_RAIL_UP = 4'd1;
  localparam logic [3:0] STATE_ON = 4'd5;
  localparam logic [3:0] STATE_DRAIN = 4'd6;
  localparam logic [31:0] ENGINE_POSITIONS = 32'h00f5_9d10;

  // Engine registers
  localparam logic [15:0] PROGRAM_BASE = 16'h0000;
  localparam logic [15:0] LANE_SLOT_BASE [2] = '{16'h0400, 16'h0500};
  localparam logic [15:0] ENGINE_STATUS = 16'h0800;
  localparam int PROGRAM_WORDS = 64;
  localparam int TWIDDLE_SLOT = 128;
  localparam int TWIDDLES = 96;
  localparam int PHASE1_TWIDDLES = 32;

  // Chain position of each engine, and the engine at each position
  localparam int POSITION_OF [ENGINES] = '{0, 2, 4, 6, 1, 3, 5, 7};
  localparam int ENGINE_AT [ENGINES] = '{0, 4, 1, 5, 2, 6, 3, 7};

  // Ring timing
  localparam real RING_PERIOD_NS = 10.0;
  localparam int RING_TIMEOUT_CYCLES = 2000;
  localparam int RING_WINDOW = 32;

  // Clocks
  real core_period_ns;
  logic core_clk;
  logic ring_clk;
  longint unsigned core_cycle;

  initial begin
    core_period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clk = 1'b0;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // Start the ring clock off the core clock's edges
  initial begin
    ring_clk = 1'b0;
    #3.1;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    core_cycle = 0;
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // Design under test
  logic core_rst_n;
  logic ring_rst_n;
  logic [63:0] s_in_data;
  logic s_in_valid;
  logic s_in_ready;
  logic [63:0] r_out_data;
  logic r_out_valid;
  logic r_out_ready;
  logic ring_in_valid;
  logic [63:0] ring_in_data;
  logic ring_in_ready;
  logic ring_out_valid;
  logic [63:0] ring_out_data;
  logic ring_out_ready;
  logic pwr_req;
  logic pwr_ack;
  logic scan_mode;
  logic scan_en;
  logic [37:0] scan_in;
  logic [37:0] scan_out;

  gorai_fftc dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .s_in_data      (s_in_data),
    .s_in_valid     (s_in_valid),
    .s_in_ready     (s_in_ready),
    .r_out_data     (r_out_data),
    .r_out_valid    (r_out_valid),
    .r_out_ready    (r_out_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready),
    .pwr_req        (pwr_req),
    .pwr_ack        (pwr_ack),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Board regulator
  int rail_delay_cycles;

  initial begin
    rail_delay_cycles = 12;
  end

  board_regulator u_regulator (
    .ring_clk     (ring_clk),
    .delay_cycles (rail_delay_cycles),
    .pwr_req      (pwr_req),
    .pwr_ack      (pwr_ack)
  );

  initial begin
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // Verdict
  string test_name;
  bit finished;

  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("%0.1f ns: BENCH FAIL %s", $realtime, reason);
      $finish;
    end
  endtask

  task automatic pass();
    finished = 1'b1;
    $display("%0.1f ns: %s done", $realtime, test_name);
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic note(input string message);
    $display("%0.1f ns: %s", $realtime, message);
  endtask

  // Watchdog
  real watchdog_ns;

  initial begin
    watchdog_ns = 200000.0;
    finished = 1'b0;
    #1;
    while ($realtime < watchdog_ns) begin
      #1000;
    end
    fail($sformatf("watchdog after %0.0f ns in %s", watchdog_ns, test_name));
  end

  // Golden beats
  logic [63:0] case_in [CASES * BEATS];
  logic [63:0] case_out [CASES * BEATS];
  localparam logic [63:0] UNREAD = 64'hdead_beef_dead_beef;

  task automatic read_cases();
    for (int c = 0; c < CASES; c++) begin
      case_in[c * BEATS + BEATS - 1] = UNREAD;
      case_out[c * BEATS + BEATS - 1] = UNREAD;
      $readmemh($sformatf("tests/cases/transform_%s_in.hex", CASE_NAMES[c]), case_in, c * BEATS, c * BEATS + BEATS - 1);
      $readmemh($sformatf("tests/cases/transform_%s_out.hex", CASE_NAMES[c]), case_out, c * BEATS, c * BEATS + BEATS - 1);
      if (case_in[c * BEATS + BEATS - 1] === UNREAD || case_out[c * BEATS + BEATS - 1] === UNREAD) begin
        fail($sformatf("golden case %s is missing or short", CASE_NAMES[c]));
      end
    end
  endtask

  // Sample source
  logic [63:0] source_beats [$];
  int source_gap_percent;
  int source_accepted;
  bit input_open;
  bit source_restart;
  longint unsigned last_input_cycle [$];

  initial begin
    s_in_valid = 1'b0;
    s_in_data = '0;
    source_gap_percent = 0;
    source_accepted = 0;
    input_open = 1'b0;
    source_restart = 1'b0;
  end

  always @(posedge core_clk) begin
    // Check the west port's gates
    if (core_rst_n !== 1'b1 && s_in_ready !== 1'b0) begin
      fail("s_in_ready is high while core_rst_n is asserted");
    end
    if (!input_open && s_in_ready === 1'b1) begin
      fail("s_in_ready is high before the run bit is set");
    end

    // Retire an accepted beat
    if (s_in_valid && s_in_ready === 1'b1) begin
      void'(source_beats.pop_front());
      source_accepted = source_accepted + 1;
      if (source_accepted % BEATS == 0) begin
        last_input_cycle.push_back(core_cycle);
      end
    end

    // Offer the next beat
    if (source_restart || !s_in_valid || s_in_ready === 1'b1) begin
      source_restart = 1'b0;
      if (source_beats.size() > 0 && $urandom_range(99) >= source_gap_percent) begin
        s_in_valid <= 1'b1;
        s_in_data <= source_beats[0];
      end else begin
        s_in_valid <= 1'b0;
      end
    end
  end

  // Result monitor
  logic [63:0] expected_beats [$];
  int result_count;
  int ready_percent;
  longint unsigned first_result_cycle [$];
  real first_result_ns [$];
  bit result_stalled;
  logic [63:0] stalled_data;

  initial begin
    r_out_ready = 1'b0;
    ready_percent = 100;
    result_count = 0;
    result_stalled = 1'b0;
  end

  always @(posedge core_clk) begin
    // Check the east reset gate
    if (core_rst_n !== 1'b1 && r_out_valid !== 1'b0) begin
      fail("r_out_valid is high while core_rst_n is asserted");
    end

    // Check that a stalled beat is held
    if (result_stalled && core_rst_n === 1'b1) begin
      if (r_out_valid !== 1'b1 || r_out_data !== stalled_data) begin
        fail($sformatf("result beat %0d changed while stalled", result_count));
      end
    end
    result_stalled = (r_out_valid === 1'b1) && !r_out_ready;
    stalled_data = r_out_data;

    // Compare a delivered beat with the golden one
    if (r_out_valid === 1'b1 && r_out_ready) begin
      if (expected_beats.size() == 0) begin
        fail($sformatf("unexpected result beat %016x after %0d beats", r_out_data, result_count));
      end else if (r_out_data !== expected_beats[0]) begin
        fail($sformatf("result beat %0d of transform %0d is %016x, expected %016x",
                       result_count % BEATS, result_count / BEATS, r_out_data, expected_beats[0]));
      end
      void'(expected_beats.pop_front());
      if (result_count % BEATS == 0) begin
        first_result_cycle.push_back(core_cycle);
        first_result_ns.push_back($realtime);
      end
      result_count = result_count + 1;
    end

    r_out_ready <= ($urandom_range(99) < ready_percent);
  end

  // Ring requests
  logic [63:0] ring_requests [$];
  bit ring_tag_busy [256];
  bit ring_tag_done [256];
  logic [63:0] ring_responses [256];
  int ring_next_tag;
  int ring_outstanding;
  int ring_ready_percent;
  logic [63:0] ring_passed [$];

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_out_ready = 1'b0;
    ring_next_tag = 0;
    ring_outstanding = 0;
    ring_ready_percent = 100;
  end

  always @(posedge ring_clk) begin
    // Check the ring reset gate
    if (ring_rst_n !== 1'b1 && ring_in_ready !== 1'b0) begin
      fail("ring_in_ready is high while ring_rst_n is asserted");
    end

    // Retire an accepted request
    if (ring_in_valid && ring_in_ready === 1'b1) begin
      void'(ring_requests.pop_front());
    end

    // Offer the next request
    if (ring_requests.size() > 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_requests[0];
    end else begin
      ring_in_valid <= 1'b0;
    end
  end

  // Ring responses
  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1 && ring_out_valid !== 1'b0) begin
      fail("ring_out_valid is high while ring_rst_n is asserted");
    end
    if (ring_out_valid === 1'b1 && ring_out_ready) begin
      if (ring_out_data[63:62] == KIND_RESPONSE) begin
        if (!ring_tag_busy[ring_out_data[55:48]] || ring_tag_done[ring_out_data[55:48]]) begin
          fail($sformatf("ring response %016x matches no request", ring_out_data));
        end
        ring_responses[ring_out_data[55:48]] = ring_out_data;
        ring_tag_done[ring_out_data[55:48]] = 1'b1;
      end else begin
        ring_passed.push_back(ring_out_data);
      end
    end
    ring_out_ready <= ($urandom_range(99) < ring_ready_percent);
  end

  function automatic logic [63:0] ring_frame(input logic [1:0] kind, input logic [3:0] station,
                                             input logic [7:0] tag, input logic [15:0] address,
                                             input logic [31:0] data);
    return {kind, 2'b00, station, tag, address, data};
  endfunction

  // Post a request and return its tag
  task automatic ring_post(input logic [1:0] kind, input logic [3:0] station, input logic [15:0] address,
                           input logic [31:0] data, output int tag);
    while (ring_tag_busy[ring_next_tag]) begin
      @(posedge ring_clk);
    end
    tag = ring_next_tag;
    ring_next_tag = (ring_next_tag + 1) % 256;
    ring_tag_busy[tag] = 1'b1;
    ring_tag_done[tag] = 1'b0;
    ring_outstanding = ring_outstanding + 1;
    ring_requests.push_back(ring_frame(kind, station, tag[7:0], address, data));
  endtask

  // Wait for the response to a tag
  task automatic ring_collect(input int tag, output logic [63:0] response);
    int waited;
    waited = 0;
    while (!ring_tag_done[tag]) begin
      @(posedge ring_clk);
      waited = waited + 1;
      if (waited > RING_TIMEOUT_CYCLES) begin
        fail($sformatf("no ring response for tag %0d", tag));
      end
    end
    response = ring_responses[tag];
    ring_tag_busy[tag] = 1'b0;
    ring_tag_done[tag] = 1'b0;
    ring_outstanding = ring_outstanding - 1;
  endtask

  // Forget requests that a ring reset dropped
  task automatic ring_forget();
    ring_requests.delete();
    for (int t = 0; t < 256; t++) begin
      ring_tag_busy[t] = 1'b0;
      ring_tag_done[t] = 1'b0;
    end
    ring_outstanding = 0;
  endtask

  task automatic ring_access(input logic [1:0] kind, input logic [3:0] station, input logic [15:0] address,
                             input logic [31:0] data, output logic [1:0] status, output logic [31:0] read_data);
    int tag;
    logic [63:0] response;
    ring_post(kind, station, address, data, tag);
    ring_collect(tag, response);
    status = response[61:60];
    read_data = response[31:0];
  endtask

  task automatic ring_read(input logic [3:0] station, input logic [15:0] address, output logic [31:0] read_data);
    logic [1:0] status;
    ring_access(KIND_READ, station, address, '0, status, read_data);
    if (status != STATUS_OK) begin
      fail($sformatf("ring read of station %0d address %03x returned status %0d", station, address, status));
    end
  endtask

  task automatic ring_write(input logic [3:0] station, input logic [15:0] address, input logic [31:0] data);
    logic [1:0] status;
    logic [31:0] read_data;
    ring_access(KIND_WRITE, station, address, data, status, read_data);
    if (status != STATUS_OK) begin
      fail($sformatf("ring write of station %0d address %03x returned status %0d", station, address, status));
    end
  endtask

  // Pipelined ring writes, checked in the order they return
  int ring_pending [$];

  task automatic ring_retire_oldest();
    logic [63:0] response;
    int tag;
    tag = ring_pending.pop_front();
    ring_collect(tag, response);
    if (response[61:60] != STATUS_OK) begin
      fail($sformatf("ring write %016x returned status %0d", response, response[61:60]));
    end
  endtask

  task automatic ring_stream_write(input logic [3:0] station, input logic [15:0] address, input logic [31:0] data);
    int tag;
    while (ring_pending.size() >= RING_WINDOW) begin
      ring_retire_oldest();
    end
    ring_post(KIND_WRITE, station, address, data, tag);
    ring_pending.push_back(tag);
  endtask

  task automatic ring_stream_finish();
    while (ring_pending.size() > 0) begin
      ring_retire_oldest();
    end
  endtask

  // Cluster station access
  task automatic cluster_read(input logic [15:0] address, output logic [31:0] value);
    ring_read(STATION_CLUSTER, address, value);
  endtask

  task automatic cluster_write(input logic [15:0] address, input logic [31:0] value);
    ring_write(STATION_CLUSTER, address, value);
  endtask

  task automatic wait_power_state(input logic [3:0] state, input int limit);
    logic [31:0] status;
    cluster_read(STATUS, status);
    for (int poll = 0; status[3:0] != state; poll++) begin
      if (poll > limit) begin
        fail($sformatf("power state %0d not reached, STATUS %08x", state, status));
      end
      cluster_read(STATUS, status);
    end
  endtask

  task automatic set_run();
    input_open = 1'b1;
    cluster_write(CTRL, CTRL_RUN);
    note("run bit set");
  endtask

  // Program and twiddles
  logic [27:0] program_words [PROGRAM_WORDS];
  logic [31:0] twiddle_slots [ENGINES * 2 * TWIDDLES];

  task automatic read_engine_files();
    program_words[PROGRAM_WORDS - 1] = 28'hdead_bee;
    twiddle_slots[ENGINES * 2 * TWIDDLES - 1] = 32'hdead_beef;
    $readmemh("tests/cases/program.hex", program_words);
    $readmemh("tests/cases/twiddles.hex", twiddle_slots);
    if (program_words[PROGRAM_WORDS - 1] === 28'hdead_bee || twiddle_slots[ENGINES * 2 * TWIDDLES - 1] === 32'hdead_beef) begin
      fail("program or twiddle file is missing or short");
    end
  endtask

  function automatic logic [31:0] twiddle(input int position, input int lane, input int slot);
    return twiddle_slots[position * 2 * TWIDDLES + lane * TWIDDLES + slot];
  endfunction

  task automatic load_engines();
    logic [31:0] value;

    // Broadcast the program and the shared phase-1 twiddles
    note("loading the program");
    for (int w = 0; w < PROGRAM_WORDS; w++) begin
      ring_stream_write(STATION_BROADCAST, PROGRAM_BASE + 16'(w), {4'h0, program_words[w]});
    end
    note("loading the phase-1 twiddles");
    for (int lane = 0; lane < 2; lane++) begin
      for (int n = 0; n < PHASE1_TWIDDLES; n++) begin
        for (int p = 1; p < ENGINES; p++) begin
          if (twiddle(p, lane, n) !== twiddle(0, lane, n)) begin
            fail($sformatf("phase-1 twiddle %0d differs between positions", n));
          end
        end
        ring_stream_write(STATION_BROADCAST, LANE_SLOT_BASE[lane] + 16'(TWIDDLE_SLOT + n), twiddle(0, lane, n));
      end
    end

    // Send each round from the far station back, so that all eight stations work at once
    note("loading the phase-2 twiddles");
    for (int n = PHASE1_TWIDDLES; n < TWIDDLES; n++) begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int e = ENGINES - 1; e >= 0; e--) begin
          ring_stream_write(4'(e), LANE_SLOT_BASE[lane] + 16'(TWIDDLE_SLOT + n), twiddle(POSITION_OF[e], lane, n));
        end
      end
    end
    ring_stream_finish();

    // Read back the last program word and twiddle of every engine
    for (int e = 0; e < ENGINES; e++) begin
      ring_read(4'(e), PROGRAM_BASE + 16'(PROGRAM_WORDS - 1), value);
      if (value[27:0] !== program_words[PROGRAM_WORDS - 1]) begin
        fail($sformatf("engine %0d program word %0d reads %07x", e, PROGRAM_WORDS - 1, value));
      end
      ring_read(4'(e), LANE_SLOT_BASE[1] + 16'(TWIDDLE_SLOT + TWIDDLES - 1), value);
      if (value !== twiddle(POSITION_OF[e], 1, TWIDDLES - 1)) begin
        fail($sformatf("engine %0d last twiddle reads %08x", e, value));
      end
    end
    note("engines loaded");
  endtask

  task automatic bring_up();
    wait_power_state(STATE_ON, 200);
    note("engines powered");
    load_engines();
  endtask

  // Transforms
  int transforms_queued;
  int transforms_expected;

  initial begin
    transforms_queued = 0;
    transforms_expected = 0;
  end

  task automatic queue_transform(input int case_index, input int beats);
    for (int b = 0; b < beats; b++) begin
      source_beats.push_back(case_in[case_index * BEATS + b]);
    end
    if (beats == BEATS) begin
      for (int b = 0; b < BEATS; b++) begin
        expected_beats.push_back(case_out[case_index * BEATS + b]);
      end
      transforms_expected = transforms_expected + 1;
    end
    transforms_queued = transforms_queued + 1;
  endtask

  task automatic wait_input(input int accepted, input int limit_cycles);
    for (int cycle = 0; source_accepted < accepted; cycle++) begin
      if (cycle > limit_cycles) begin
        fail($sformatf("input stalled at beat %0d of %0d", source_accepted, accepted));
      end
      @(posedge core_clk);
    end
  endtask

  task automatic wait_results(input int count, input int limit_cycles);
    for (int cycle = 0; result_count < count; cycle++) begin
      if (cycle > limit_cycles) begin
        fail($sformatf("results stalled at beat %0d of %0d", result_count, count));
      end
      @(posedge core_clk);
    end
  endtask

  // Check that nothing more leaves the east port
  task automatic expect_quiet(input int cycles);
    repeat (cycles) @(posedge core_clk);
    if (expected_beats.size() != 0) begin
      fail($sformatf("%0d result beats missing", expected_beats.size()));
    end
  endtask

  // Clear what a core reset throws away
  task automatic flush_traffic();
    source_beats.delete();
    source_restart = 1'b1;
    expected_beats.delete();
    result_count = 0;
    source_accepted = 0;
    first_result_cycle.delete();
    first_result_ns.delete();
    last_input_cycle.delete();
  endtask

  task automatic check_counts(input int delivered, input int dropped);
    logic [31:0] value;
    cluster_read(TRANSFORMS, value);
    if (value[15:0] != 16'(delivered) || value[31:16] != 16'(dropped)) begin
      fail($sformatf("TRANSFORMS reads %08x, expected %0d delivered and %0d dropped", value, delivered, dropped));
    end
    cluster_read(ERRORS, value);
    if (value != 0) begin
      fail($sformatf("ERRORS reads %08x", value));
    end
  endtask

  // Resets
  task automatic pulse_core_reset(input int cycles);
    @(posedge core_clk);
    #(core_period_ns * 0.37);
    core_rst_n = 1'b0;
    note("core_rst_n asserted");
    repeat (cycles) @(posedge core_clk);
    #(core_period_ns * 0.61);
    core_rst_n = 1'b1;
    note("core_rst_n released");
  endtask

  task automatic pulse_ring_reset(input int cycles);
    @(posedge ring_clk);
    #(RING_PERIOD_NS * 0.43);
    ring_rst_n = 1'b0;
    note("ring_rst_n asserted");
    repeat (cycles) @(posedge ring_clk);
    #(RING_PERIOD_NS * 0.29);
    ring_rst_n = 1'b1;
    note("ring_rst_n released");
  endtask

  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  // Rail request
  bit rail_hold;

  initial begin
    rail_hold = 1'b0;
  end

  always @(posedge ring_clk) begin
    if (rail_hold && pwr_req !== 1'b1) begin
      fail("pwr_req fell while the rail must stay up");
    end
  end

  // Wait for transforms and report each one
  task automatic wait_transforms(input int count, input int limit_cycles);
    for (int t = result_count / BEATS; t < count; t++) begin
      wait_results((t + 1) * BEATS, limit_cycles);
      note($sformatf("transform %0d delivered, first beat at cycle %0d", t, first_result_cycle[t]));
    end
  endtask

  // Sustained workload
  task automatic run_workload();
    longint unsigned period;
    longint unsigned input_period;

    watchdog_ns = 150000.0;
    bring_up();
    set_run();
    for (int t = 0; t < 5; t++) begin
      queue_transform(t % CASES, BEATS);
    end
    note("streaming 5 transforms back to back");
    wait_transforms(5, 20000);
    expect_quiet(500);
    check_counts(5, 0);

    // Report the steady-state period
    for (int t = 1; t < 5; t++) begin
      note($sformatf("transform %0d: %0d cycles after the previous one at the output, %0d at the input", t,
                     first_result_cycle[t] - first_result_cycle[t - 1], last_input_cycle[t] - last_input_cycle[t - 1]));
    end
    period = first_result_cycle[4] - first_result_cycle[3];
    input_period = last_input_cycle[4] - last_input_cycle[3];
    if (input_period > period) begin
      period = input_period;
    end
    $display("FIGURE transform_cycles %0d", period);
    $display("FIGURE lanes 2");
  endtask

  // Test selection
  initial begin
    int seed;

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    read_cases();
    read_engine_files();

    // Release both resets off the clock edges
    repeat (4) @(posedge ring_clk);
    #1.3;
    core_rst_n = 1'b1;
    #2.2;
    ring_rst_n = 1'b1;
    note($sformatf("%s: resets released", test_name));

    case (test_name)
      "workload": run_workload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    pass();
  end

endmodule
