// Gorai-FFTC cluster testbench
module gorai_fftc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Transform and cluster sizes
  localparam int BEATS = 1024;
  localparam int ENGINES = 8;
  localparam int CASES = 4;
  localparam int WORKLOAD_TRANSFORMS = 12;
  localparam int STEADY_FROM = 4;
  localparam int ISSUE_TRANSFORM = 6;
  localparam int PERIOD_LIMIT = 1650;
  localparam int PERIOD_MEASURED = 1505;
  localparam int PERIOD_MARGIN = 5;
  localparam int ISSUE_WINDOW_MIN_CYCLES = 200;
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
  localparam logic [3:0] STATE_ON = 4'd5;
  localparam logic [3:0] STATE_DRAIN = 4'd6;
  localparam logic [31:0] ENGINE_POSITIONS = 32'h00f5_9d10;

  // Engine registers
  localparam logic [15:0] PROGRAM_BASE = 16'h0000;
  localparam logic [15:0] LANE_SLOT_BASE [2] = '{16'h0400, 16'h0500};
  localparam logic [15:0] ENGINE_STATUS = 16'h0800;
  localparam logic [15:0] ENGINE_TRANSFORMS = 16'h0804;
  localparam logic [15:0] ENGINE_CONTROL = 16'h0808;
  localparam logic [15:0] ENGINE_SEQUENCER = 16'h080c;

  // Engine memories
  localparam int PROGRAM_WORDS = 64;
  localparam int TWIDDLE_SLOT = 128;
  localparam int TWIDDLES = 96;
  localparam int PHASE1_TWIDDLES = 32;
  localparam int READBACK_WORDS = 4;
  localparam int HAZARD_SLOTS = 32;
  localparam int HAZARD_READS = 16;
  localparam int FAULT_ROUNDS = 3;
  localparam int FAULT_FILL_WORDS = 8;

  // Program words that fault: reserved class, shared-memory destination in the
  // linear pattern, a one-word LOOP body, the reserved sync event, reserved
  // pattern 6, the reserved C kind, and a data-memory destination in the
  // exchange pattern
  localparam logic [27:0] FAULT_CLASS = 28'hc00_0000;
  localparam logic [27:0] FAULT_DESTINATION = 28'h000_0c00;
  localparam logic [27:0] FAULT_LOOP = 28'h801_0001;
  localparam logic [27:0] FAULT_SYNC = 28'h9c0_0000;
  localparam logic [27:0] FAULT_PATTERN = 28'h300_0000;
  localparam logic [27:0] FAULT_C_KIND = 28'h400_0300;
  localparam logic [27:0] FAULT_EXCHANGE_DM = 28'h100_5800;

  // A group operation in an outer loop of seven, which faults at stage 6
  localparam logic [27:0] STAGE_LOOP = 28'h806_0002;
  localparam logic [27:0] GROUP_OPERATION = 28'h080_5000;
  localparam logic [27:0] NO_OPERATION = 28'h000_5000;
  localparam logic [27:0] PROGRAM_END = 28'h980_0000;

  // Chain position of each engine, and the engine at each position
  localparam int POSITION_OF [ENGINES] = '{0, 2, 4, 6, 1, 3, 5, 7};
  localparam int ENGINE_AT [ENGINES] = '{0, 4, 1, 5, 2, 6, 3, 7};

  // Ring timing
  localparam real RING_PERIOD_NS = 10.0;
  localparam real SLOW_CORE_PERIOD_NS = 40.0;
  localparam int RING_TIMEOUT_CYCLES = 2000;
  localparam int RING_WINDOW = 32;

  // Generate the core clock
  real core_period_ns;
  logic core_clk;
  logic ring_clk;
  longint unsigned core_cycle = 0;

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

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  longint unsigned ring_cycle = 0;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // Connect the design
  logic core_rst_n;
  logic ring_rst_n;
  logic [63:0] s_in_data = '0;
  logic s_in_valid = 1'b0;
  logic s_in_ready;
  logic [63:0] r_out_data;
  logic r_out_valid;
  logic r_out_ready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [63:0] ring_in_data = '0;
  logic ring_in_ready;
  logic ring_out_valid;
  logic [63:0] ring_out_data;
  logic ring_out_ready = 1'b0;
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

  // Assert both resets from the start, so that the reset synchronizers see the edge
  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  // Hold scan off
  assign scan_mode = 1'b0;
  assign scan_en = 1'b0;
  assign scan_in = '0;

  // Model the board regulator
  int rail_delay_cycles = 12;

  board_regulator u_regulator (
    .ring_clk     (ring_clk),
    .delay_cycles (rail_delay_cycles),
    .pwr_req      (pwr_req),
    .pwr_ack      (pwr_ack)
  );

  // Report the verdict
  string test_name = "workload";
  bit finished = 1'b0;

  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("%0.1f ns: BENCH FAIL %s", $realtime, reason);
      $finish;
    end
  endtask

  task automatic pass();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("%0.1f ns: %s done", $realtime, test_name);
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic note(input string message);
    $display("%0.1f ns: %s", $realtime, message);
  endtask

  // Stop a run that hangs
  real watchdog_ns = 200000.0;

  initial begin
    #1;
    while ($realtime < watchdog_ns) begin
      #1000;
    end
    fail($sformatf("watchdog after %0.0f ns in %s", watchdog_ns, test_name));
  end

  // Check the rail request while it must stay up
  bit rail_hold = 1'b0;

  always @(posedge ring_clk) begin
    if (rail_hold && pwr_req !== 1'b1) begin
      fail("pwr_req fell while the rail must stay up");
    end
  end

  // Read the golden beats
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

  // Drive the sample input
  logic [63:0] source_beats [$];
  int source_gap_percent = 0;
  int source_accepted = 0;
  bit input_open = 1'b0;
  bit source_restart = 1'b0;
  int input_limit = 1 << 30;
  longint unsigned last_input_cycle [$];

  always @(posedge core_clk) begin
    // Check the west port's gates once the reset has reached the flops
    if (core_cycle > 0 && core_rst_n !== 1'b1 && s_in_ready !== 1'b0) begin
      fail("s_in_ready is high while core_rst_n is asserted");
    end
    if (!input_open && s_in_ready === 1'b1) begin
      fail("s_in_ready is high before the run bit is set");
    end

    // Retire an accepted beat
    if (s_in_valid && s_in_ready === 1'b1) begin
      if (source_accepted >= input_limit) begin
        fail($sformatf("beat %0d accepted past the transform boundary", source_accepted));
      end
      void'(source_beats.pop_front());
      source_accepted = source_accepted + 1;
      if (source_accepted == input_limit) begin
        input_open = 1'b0;
      end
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

  // Check the result output
  logic [63:0] expected_beats [$];
  int result_count = 0;
  int ready_percent = 100;
  longint unsigned first_result_cycle [$];
  real result_ns [$];
  bit result_stalled = 1'b0;
  logic [63:0] stalled_data = '0;

  always @(posedge core_clk) begin
    // Check the east reset gate
    if (core_cycle > 0 && core_rst_n !== 1'b1 && r_out_valid !== 1'b0) begin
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
      end
      result_ns.push_back($realtime);
      result_count = result_count + 1;
    end

    r_out_ready <= ($urandom_range(99) < ready_percent);
  end

  // Send ring requests
  logic [63:0] ring_requests [$];
  bit ring_tag_busy [256] = '{default: 1'b0};
  bit ring_tag_done [256] = '{default: 1'b0};
  logic [63:0] ring_responses [256];
  int ring_next_tag = 0;
  int ring_ready_percent = 100;
  logic [63:0] ring_passed [$];

  always @(posedge ring_clk) begin
    // Check the ring reset gate
    if (ring_cycle > 0 && ring_rst_n !== 1'b1 && ring_in_ready !== 1'b0) begin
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

  // Collect ring responses
  int ring_released_edges = 0;

  always @(posedge ring_clk) begin
    if (ring_cycle > 0 && ring_rst_n !== 1'b1 && ring_out_valid !== 1'b0) begin
      fail("ring_out_valid is high while ring_rst_n is asserted");
    end

    // Check the two edges after a release, at which the synchronized reset still holds
    if (ring_rst_n !== 1'b1) begin
      ring_released_edges = 0;
    end else if (ring_released_edges < 2) begin
      if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid is high before the synchronized ring reset is released");
      end
      ring_released_edges = ring_released_edges + 1;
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
  endtask

  // Forget requests that a ring reset dropped
  task automatic ring_forget();
    ring_requests.delete();
    for (int t = 0; t < 256; t++) begin
      ring_tag_busy[t] = 1'b0;
      ring_tag_done[t] = 1'b0;
    end
  endtask

  // Check that frames for no station pass unchanged
  task automatic check_pass_through();
    logic [63:0] frames [2];

    frames[0] = ring_frame(KIND_READ, 4'd12, 8'h5a, STATUS, 32'h1234_5678);
    frames[1] = {2'd3, 2'b00, 4'd2, 8'ha5, ENGINE_STATUS, 32'h8765_4321};
    ring_passed.delete();
    ring_requests.push_back(frames[0]);
    ring_requests.push_back(frames[1]);
    for (int cycle = 0; ring_passed.size() < 2; cycle++) begin
      if (cycle > RING_TIMEOUT_CYCLES) begin
        fail("frames for no station did not come out");
      end
      @(posedge ring_clk);
    end
    for (int i = 0; i < 2; i++) begin
      if (ring_passed[i] !== frames[i]) begin
        fail($sformatf("frame %016x came out as %016x", frames[i], ring_passed[i]));
      end
    end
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

  // Check an access's status
  task automatic expect_status(input logic [1:0] kind, input logic [3:0] station, input logic [15:0] address,
                               input logic [1:0] expected, input string what);
    logic [1:0] status;
    logic [31:0] value;
    ring_access(kind, station, address, 32'h0, status, value);
    if (status != expected) begin
      fail($sformatf("%s returned status %0d, expected %0d", what, status, expected));
    end
  endtask

  // Stream ring writes and check them in the order they return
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

  // Access the cluster station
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

  // Load the program and twiddles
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
    int readback_tags [ENGINES][READBACK_WORDS + 2];
    logic [63:0] response;
    logic [31:0] expected;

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

    // Read back the first program words and the last twiddles of every engine
    // The reads of one station follow each other in the ring, so that each
    // starts as soon as the station allows and must still get its own data.
    for (int e = ENGINES - 1; e >= 0; e--) begin
      for (int w = 0; w < READBACK_WORDS; w++) begin
        ring_post(KIND_READ, 4'(e), PROGRAM_BASE + 16'(w), '0, readback_tags[e][w]);
      end
      for (int lane = 0; lane < 2; lane++) begin
        ring_post(KIND_READ, 4'(e), LANE_SLOT_BASE[lane] + 16'(TWIDDLE_SLOT + TWIDDLES - 1), '0,
                  readback_tags[e][READBACK_WORDS + lane]);
      end
    end
    for (int e = ENGINES - 1; e >= 0; e--) begin
      for (int r = 0; r < READBACK_WORDS + 2; r++) begin
        ring_collect(readback_tags[e][r], response);
        expected = (r < READBACK_WORDS) ? {4'h0, program_words[r]}
                                        : twiddle(POSITION_OF[e], r - READBACK_WORDS, TWIDDLES - 1);
        if (response[61:60] != STATUS_OK || response[31:0] !== expected) begin
          fail($sformatf("engine %0d readback %0d returned %016x, expected data %08x", e, r, response, expected));
        end
      end
    end
    note("engines loaded");
  endtask

  // Release both resets off the clock edges
  task automatic release_resets();
    repeat (4) @(posedge ring_clk);
    #1.3;
    core_rst_n = 1'b1;
    #2.2;
    ring_rst_n = 1'b1;
    note($sformatf("%s: resets released", test_name));
  endtask

  task automatic bring_up();
    wait_power_state(STATE_ON, 200);
    rail_hold = 1'b1;
    note("engines powered");
    load_engines();
  endtask

  // Queue transforms and wait for them
  task automatic queue_input(input int case_index, input int beats);
    for (int b = 0; b < beats; b++) begin
      source_beats.push_back(case_in[case_index * BEATS + b]);
    end
  endtask

  task automatic queue_transform(input int case_index, input int beats);
    queue_input(case_index, beats);
    if (beats == BEATS) begin
      for (int b = 0; b < BEATS; b++) begin
        expected_beats.push_back(case_out[case_index * BEATS + b]);
      end
    end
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
    result_ns.delete();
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

  // Check that every engine is idle without faults and has counted its transforms
  task automatic check_engines(input int transforms);
    logic [31:0] value;
    for (int e = 0; e < ENGINES; e++) begin
      ring_read(4'(e), ENGINE_STATUS, value);
      if (value[2:0] != 3'(POSITION_OF[e]) || value[4] || value[6:5] != 0 || value[8] || value[19:16] != 0) begin
        fail($sformatf("engine %0d STATUS %08x, expected idle at position %0d without faults", e, value, POSITION_OF[e]));
      end
      ring_read(4'(e), ENGINE_TRANSFORMS, value);
      if (value[15:0] != 16'(transforms)) begin
        fail($sformatf("engine %0d counted %0d transforms, expected %0d", e, value[15:0], transforms));
      end
    end
    note($sformatf("every engine idle after %0d transforms", transforms));
  endtask

  // Pulse each reset just after an edge that took a transfer, so that the next edge would take one too
  task automatic pulse_core_reset(input int cycles);
    do begin
      @(posedge core_clk);
    end while (!(s_in_valid && s_in_ready === 1'b1));
    #(core_period_ns * 0.37);
    core_rst_n = 1'b0;
    note("core_rst_n asserted");
    repeat (cycles) @(posedge core_clk);
    #(core_period_ns * 0.61);
    core_rst_n = 1'b1;
    note("core_rst_n released");
  endtask

  logic ring_frame_waiting;

  task automatic pulse_ring_reset(input int cycles, input bit after_transfer);
    do begin
      @(posedge ring_clk);
    end while (after_transfer && !(ring_in_valid && ring_in_ready === 1'b1));
    #(RING_PERIOD_NS * 0.43);
    ring_frame_waiting = ring_out_valid;
    ring_rst_n = 1'b0;
    note(ring_frame_waiting === 1'b1 ? "ring_rst_n asserted with a frame waiting at ring_out" : "ring_rst_n asserted");

    // Check the gates before the next edge, while the ring flops still hold their frames
    #(RING_PERIOD_NS * 0.05);
    if (ring_out_valid !== 1'b0 || ring_in_ready !== 1'b0) begin
      fail("ring_out_valid or ring_in_ready still high after ring_rst_n was asserted");
    end
    repeat (cycles) @(posedge ring_clk);
    #(RING_PERIOD_NS * 0.29);
    ring_rst_n = 1'b1;
    note("ring_rst_n released");
  endtask

  // Wait for transforms and report each one
  task automatic wait_transforms(input int count, input int limit_cycles);
    for (int t = result_count / BEATS; t < count; t++) begin
      wait_results((t + 1) * BEATS, limit_cycles);
      note($sformatf("transform %0d delivered, first beat at cycle %0d", t, first_result_cycle[t]));
    end
  endtask

  // Find the full-issue window
  //
  // The window is where every engine fetches inside the phase-1 group loop
  // (stages 0 to 5, one operation per lane and cycle after each stage's loop
  // word) while the previous transform drains. Each engine's SEQUENCER is read
  // in rounds, and a sample counts from its response for the start and from
  // its request for the end, so that the window lies inside the true one.
  int loop_first;
  int loop_last;
  real issue_start_ns [ENGINES];
  real issue_end_ns [ENGINES];
  bit issue_sampled = 1'b0;

  task automatic find_group_loop();
    for (int w = 0; w < PROGRAM_WORDS; w++) begin
      if (program_words[w][27:24] == 4'b1000 && !program_words[w][23]) begin
        loop_first = w + 1;
        loop_last = program_words[w][5:0];
        return;
      end
    end
    fail("the program has no outer loop");
  endtask

  task automatic sample_issue_window(input int transform);
    int state [ENGINES];
    int tags [ENGINES];
    real posted [ENGINES];
    logic [63:0] response;
    bit in_loop;
    int rounds;

    find_group_loop();
    wait (result_count > (transform - 1) * BEATS);
    for (int e = 0; e < ENGINES; e++) begin
      state[e] = 0;
    end
    rounds = 0;
    while (state.sum() with (int'(item == 2)) < ENGINES) begin
      rounds = rounds + 1;
      if (rounds > 200) begin
        fail("engines never left the phase-1 group loop");
      end
      for (int e = ENGINES - 1; e >= 0; e--) begin
        posted[e] = $realtime;
        ring_post(KIND_READ, 4'(e), ENGINE_SEQUENCER, '0, tags[e]);
      end
      for (int e = ENGINES - 1; e >= 0; e--) begin
        ring_collect(tags[e], response);
        if (response[61:60] != STATUS_OK) begin
          fail($sformatf("SEQUENCER read of engine %0d returned %016x", e, response));
        end
        in_loop = int'(response[5:0]) >= loop_first && int'(response[5:0]) <= loop_last;
        if (state[e] == 0 && in_loop) begin
          state[e] = 1;
          issue_start_ns[e] = $realtime;
          issue_end_ns[e] = 0.0;
        end else if (state[e] == 1 && in_loop) begin
          issue_end_ns[e] = posted[e];
        end else if (state[e] == 1) begin
          state[e] = 2;
        end
      end
    end
    issue_sampled = 1'b1;
  endtask

  task automatic report_issue_window();
    real start_ns;
    real end_ns;
    int cycles;
    int drained;

    wait (issue_sampled);
    start_ns = issue_start_ns[0];
    end_ns = issue_end_ns[0];
    for (int e = 1; e < ENGINES; e++) begin
      start_ns = (issue_start_ns[e] > start_ns) ? issue_start_ns[e] : start_ns;
      end_ns = (issue_end_ns[e] < end_ns) ? issue_end_ns[e] : end_ns;
    end
    cycles = int'((end_ns - start_ns) / core_period_ns);
    drained = result_ns.sum() with (int'(item >= start_ns && item <= end_ns));
    note($sformatf("full-issue window %0.1f to %0.1f ns, %0d cycles, %0d result beats left in it", start_ns, end_ns,
                   cycles, drained));
    if (cycles < ISSUE_WINDOW_MIN_CYCLES) begin
      fail($sformatf("full-issue window of %0d cycles is shorter than %0d", cycles, ISSUE_WINDOW_MIN_CYCLES));
    end
    if (drained * 2 < cycles) begin
      fail("the drain runs in less than half of the full-issue window");
    end
    $display("FIGURE full_issue_start_ns %0.1f", start_ns);
    $display("FIGURE full_issue_end_ns %0.1f", end_ns);
  endtask

  // Run the sustained workload
  task automatic run_workload();
    longint unsigned period;
    longint unsigned input_period;

    watchdog_ns = 150000.0;
    release_resets();
    bring_up();
    set_run();
    for (int t = 0; t < WORKLOAD_TRANSFORMS; t++) begin
      queue_transform(t % CASES, BEATS);
    end
    note($sformatf("streaming %0d transforms back to back", WORKLOAD_TRANSFORMS));
    fork
      sample_issue_window(ISSUE_TRANSFORM);
    join_none
    wait_transforms(WORKLOAD_TRANSFORMS, 20000);
    expect_quiet(500);
    check_counts(WORKLOAD_TRANSFORMS, 0);
    check_engines(WORKLOAD_TRANSFORMS);

    // Report the steady-state period
    for (int t = 1; t < WORKLOAD_TRANSFORMS; t++) begin
      note($sformatf("transform %0d: %0d cycles after the previous one at the output, %0d at the input, first beat %0d cycles after its last input beat",
                     t, first_result_cycle[t] - first_result_cycle[t - 1], last_input_cycle[t] - last_input_cycle[t - 1],
                     first_result_cycle[t] - last_input_cycle[t]));
    end
    // Average from the fifth transform on, leaving out the last, which has no successor
    period = (first_result_cycle[WORKLOAD_TRANSFORMS - 2] - first_result_cycle[STEADY_FROM])
             / (WORKLOAD_TRANSFORMS - 2 - STEADY_FROM);
    input_period = (last_input_cycle[WORKLOAD_TRANSFORMS - 2] - last_input_cycle[STEADY_FROM])
                   / (WORKLOAD_TRANSFORMS - 2 - STEADY_FROM);
    note($sformatf("steady-state period %0d cycles at the output, %0d at the input", period, input_period));
    if (input_period > period) begin
      period = input_period;
    end
    if (period > PERIOD_LIMIT) begin
      fail($sformatf("period of %0d cycles exceeds the specified %0d", period, PERIOD_LIMIT));
    end

    // Hold the period to the measured one, so that a change that only slows the engines shows
    if (period > PERIOD_MEASURED + PERIOD_MARGIN) begin
      fail($sformatf("period of %0d cycles is more than %0d above the %0d measured on this design", period,
                     PERIOD_MARGIN, PERIOD_MEASURED));
    end
    $display("FIGURE transform_cycles %0d", period);
    $display("FIGURE lanes 2");
    report_issue_window();
  endtask

  // Stall the east port at random
  task automatic run_backpressure();
    int density [6] = '{50, 10, 0, 90, 25, 70};
    int limit [6] = '{300, 700, 0, 1500, 2300, 3 * BEATS};

    watchdog_ns = 150000.0;
    release_resets();
    bring_up();
    set_run();
    source_gap_percent = 10;
    for (int t = 1; t < 4; t++) begin
      queue_transform(t, BEATS);
    end
    note("streaming 3 transforms under back-pressure");
    for (int phase = 0; phase < 6; phase++) begin
      ready_percent = density[phase];
      if (density[phase] == 0) begin
        note("holding r_out_ready low for 4000 cycles");
        repeat (4000) @(posedge core_clk);
      end else begin
        note($sformatf("r_out_ready at %0d%% until beat %0d", density[phase], limit[phase]));
        wait_results(limit[phase], 40000);
      end
    end
    wait_transforms(3, 20000);
    ready_percent = 100;
    expect_quiet(500);
    check_counts(3, 0);
    check_engines(3);
  endtask

  // Reset the core domain alone in mid-traffic
  task automatic run_core_reset();
    int engine_tag;
    int cluster_tag;
    int blocked_tag;
    logic [63:0] response;

    watchdog_ns = 150000.0;
    release_resets();
    bring_up();
    set_run();
    queue_transform(0, BEATS);
    queue_transform(1, BEATS);
    wait_input(BEATS + 400, 20000);

    // Leave an engine read in progress at the reset
    ring_post(KIND_READ, 4'd0, ENGINE_STATUS, '0, engine_tag);
    repeat (6) @(posedge ring_clk);
    note($sformatf("core reset with %0d beats in and %0d out", source_accepted, result_count));
    fork
      pulse_core_reset(300);
      begin
        // Replace the source's data while the port is in reset
        @(negedge core_rst_n);
        input_open = 1'b0;
        flush_traffic();
        queue_transform(2, BEATS);

        // Start a cluster read and an engine read that wait out the reset
        ring_post(KIND_READ, STATION_CLUSTER, TRANSFORMS, '0, cluster_tag);
        ring_post(KIND_READ, 4'd3, ENGINE_STATUS, '0, blocked_tag);
      end
    join

    ring_collect(engine_tag, response);
    if (response[61:60] != STATUS_OK && response[61:60] != STATUS_BLOCKED) begin
      fail($sformatf("engine read across the core reset returned %016x", response));
    end
    ring_collect(blocked_tag, response);
    if (response[61:60] != STATUS_BLOCKED) begin
      fail($sformatf("engine read during the core reset returned %016x, expected status blocked", response));
    end
    ring_collect(cluster_tag, response);
    if (response[61:60] != STATUS_OK || response[31:0] != 0) begin
      fail($sformatf("cluster read across the core reset returned %016x, expected cleared counts", response));
    end
    note("ring reads across the reset answered as stated");

    // Power up again with the source still offering beats
    bring_up();
    repeat (200) @(posedge core_clk);
    set_run();
    wait_transforms(1, 20000);
    expect_quiet(500);
    check_counts(1, 0);
    check_engines(1);
  endtask

  // Pulse the ring reset and expect the first frame at the third edge after the release
  task automatic reset_ring_and_read(input bit after_transfer);
    int tag;
    int edges;
    logic [63:0] response;

    fork
      pulse_ring_reset(8, after_transfer);
      begin
        @(negedge ring_rst_n);
        ring_forget();
        ring_ready_percent = 60;
        ring_post(KIND_READ, STATION_CLUSTER, STATUS, '0, tag);
      end
    join
    edges = 0;
    do begin
      @(posedge ring_clk);
      edges = edges + 1;
      if (edges > 20) begin
        fail("ring_in_ready stays low after the ring reset");
      end
    end while (!(ring_in_valid && ring_in_ready === 1'b1));
    if (edges != 3) begin
      fail($sformatf("first frame after the ring reset taken at edge %0d, expected 3", edges));
    end
    ring_collect(tag, response);
    if (response[61:60] != STATUS_OK || response[3:0] != STATE_ON) begin
      fail($sformatf("first read after the ring reset returned %016x", response));
    end
    note("first ring access after the reset answered");
  endtask

  // Reset the ring domain alone in mid-traffic
  task automatic run_ring_reset();
    int tag;

    watchdog_ns = 150000.0;
    release_resets();
    bring_up();
    set_run();
    for (int t = 0; t < 3; t++) begin
      queue_transform(t, BEATS);
    end
    wait_input(BEATS + 300, 20000);
    ring_ready_percent = 60;

    // Fill the ring with reads of every station
    for (int round = 0; round < 2; round++) begin
      for (int e = 0; e < ENGINES; e++) begin
        ring_post(KIND_READ, 4'(e), ENGINE_STATUS, '0, tag);
        ring_post(KIND_READ, STATION_CLUSTER, STATUS, '0, tag);
      end
    end
    repeat (3) @(posedge ring_clk);
    note($sformatf("ring reset with %0d requests queued and transforms flowing", ring_requests.size()));
    reset_ring_and_read(1'b1);

    // Reset again with a frame stalled at ring_out
    ring_ready_percent = 0;
    for (int f = 0; f < 4; f++) begin
      ring_requests.push_back(ring_frame(KIND_READ, 4'd12, 8'(f), STATUS, '0));
    end
    wait (ring_out_valid === 1'b1);
    reset_ring_and_read(1'b0);
    if (ring_frame_waiting !== 1'b1) begin
      fail("no frame waited at ring_out when the ring reset asserted");
    end
    check_pass_through();
    note("frames for no station passed unchanged");

    wait_transforms(3, 20000);
    expect_quiet(500);
    check_counts(3, 0);
    check_engines(3);
    read_with_slow_core();
  endtask

  // Read every station back to back with the core clock slower than the ring clock
  //
  // Each station's acknowledge then falls several ring_clk cycles after its
  // response leaves, so a station that starts the next access before the
  // handshake has returned to zero answers it with the old data.
  task automatic read_with_slow_core();
    int tags [ENGINES + 1][READBACK_WORDS];
    logic [15:0] cluster_address [READBACK_WORDS] = '{POSITION, TRANSFORMS, POSITION, ERRORS};
    logic [31:0] cluster_value [READBACK_WORDS] = '{ENGINE_POSITIONS, 32'd3, ENGINE_POSITIONS, 32'd0};
    logic [63:0] response;
    logic [31:0] expected;
    real period_ns;

    period_ns = core_period_ns;
    core_period_ns = SLOW_CORE_PERIOD_NS;
    repeat (2) @(posedge core_clk);
    note($sformatf("core clock slowed to %0.1f ns, reading every station back to back", core_period_ns));
    for (int e = ENGINES; e >= 0; e--) begin
      for (int r = 0; r < READBACK_WORDS; r++) begin
        if (e == ENGINES) begin
          ring_post(KIND_READ, STATION_CLUSTER, cluster_address[r], '0, tags[e][r]);
        end else begin
          ring_post(KIND_READ, 4'(e), PROGRAM_BASE + 16'(r), '0, tags[e][r]);
        end
      end
    end
    for (int e = ENGINES; e >= 0; e--) begin
      for (int r = 0; r < READBACK_WORDS; r++) begin
        ring_collect(tags[e][r], response);
        expected = (e == ENGINES) ? cluster_value[r] : {4'h0, program_words[r]};
        if (response[61:60] != STATUS_OK || response[31:0] !== expected) begin
          fail($sformatf("station %0d read %0d with the slow core returned %016x, expected data %08x", e, r,
                         response, expected));
        end
      end
    end
    core_period_ns = period_ns;
    repeat (2) @(posedge core_clk);
    note("every station answered each read with its own data");
  endtask

  // Read every engine while the cluster powers off
  bit poll_engines;
  bit poll_done;
  int poll_blocked;
  int poll_ok;

  task automatic poll_engine_reads();
    int tags [ENGINES];
    logic [63:0] response;

    poll_blocked = 0;
    poll_ok = 0;
    poll_done = 1'b0;
    while (poll_engines) begin
      for (int e = 0; e < ENGINES; e++) begin
        ring_post(KIND_READ, 4'(e), ENGINE_STATUS, '0, tags[e]);
      end
      for (int e = 0; e < ENGINES; e++) begin
        ring_collect(tags[e], response);
        if (response[61:60] == STATUS_OK) begin
          if (response[2:0] != 3'(POSITION_OF[e])) begin
            fail($sformatf("engine %0d STATUS %08x shows the wrong position", e, response[31:0]));
          end
          poll_ok = poll_ok + 1;
        end else if (response[61:60] == STATUS_BLOCKED) begin
          poll_blocked = poll_blocked + 1;
        end else begin
          fail($sformatf("engine %0d read around the power-off returned %016x", e, response));
        end
      end
    end
    poll_done = 1'b1;
  endtask

  task automatic expect_engines_blocked();
    for (int e = 0; e < ENGINES; e++) begin
      expect_status(KIND_READ, 4'(e), ENGINE_STATUS, STATUS_BLOCKED, $sformatf("engine %0d read while off", e));
    end
    expect_status(KIND_WRITE, STATION_BROADCAST, PROGRAM_BASE, STATUS_BLOCKED, "broadcast write while off");
  endtask

  task automatic power_on_and_reload();
    note("power-on requested");
    cluster_write(CTRL, CTRL_POWER_ON);
    wait_power_state(STATE_ON, 400);
    if (pwr_req !== 1'b1) begin
      fail("power state ON without pwr_req");
    end
    rail_hold = 1'b1;
    note("cluster on again, reloading");
    repeat (200) @(posedge core_clk);
    load_engines();
  endtask

  // Power off in the middle of a transform
  task automatic run_power_cycle();
    logic [31:0] status;

    watchdog_ns = 250000.0;
    release_resets();
    bring_up();
    set_run();
    for (int t = 0; t < 3; t++) begin
      queue_transform(t, BEATS);
    end
    wait_input(BEATS + 300, 20000);

    // Request power-off with reads of every engine around it
    poll_engines = 1'b1;
    poll_done = 1'b0;
    fork
      poll_engine_reads();
    join_none
    repeat (4) @(posedge ring_clk);
    rail_hold = 1'b0;
    input_limit = 2 * BEATS;
    note($sformatf("power-off requested at input beat %0d", source_accepted));
    cluster_write(CTRL, CTRL_RUN | CTRL_POWER_OFF);
    cluster_read(STATUS, status);
    if (status[3:0] != STATE_DRAIN) begin
      fail($sformatf("STATUS %08x after the power-off request, expected DRAIN", status));
    end
    wait_transforms(2, 20000);
    note("transform in progress at the request delivered");
    wait_power_state(STATE_OFF, 400);
    poll_engines = 1'b0;
    wait (poll_done);
    note($sformatf("cluster off, engine reads around it: %0d with data, %0d blocked", poll_ok, poll_blocked));
    if (poll_ok == 0 || poll_blocked == 0) begin
      fail("engine reads did not span the power-off");
    end
    if (source_accepted != 2 * BEATS) begin
      fail($sformatf("input stopped at beat %0d, expected %0d", source_accepted, 2 * BEATS));
    end

    // Stay off with the source offering beats
    expect_engines_blocked();
    repeat (2000) @(posedge core_clk);
    if (pwr_req !== 1'b0 || pwr_ack !== 1'b0) begin
      fail("rail still up in power state OFF");
    end

    power_on_and_reload();
    input_limit = 1 << 30;
    set_run();
    wait_transforms(3, 20000);
    expect_quiet(500);
    check_counts(3, 0);
    check_engines(1);
  endtask

  // Abort a transform that the source left unfinished
  task automatic run_power_abort();
    logic [31:0] value;

    watchdog_ns = 250000.0;
    release_resets();
    bring_up();
    set_run();
    queue_transform(0, BEATS);
    queue_transform(1, 600);
    wait_input(BEATS + 600, 20000);
    wait_transforms(1, 20000);

    // Request power-off, which waits for the missing beats
    rail_hold = 1'b0;
    note("source stopped mid-transform, power-off requested");
    cluster_write(CTRL, CTRL_RUN | CTRL_POWER_OFF);
    repeat (20) cluster_read(STATUS, value);
    if (value[3:0] != STATE_DRAIN || value[5]) begin
      fail($sformatf("STATUS %08x while the transform is partial, expected DRAIN", value));
    end

    // Abort the partial transform
    note("abort requested");
    cluster_write(CTRL, CTRL_RUN | CTRL_ABORT);
    input_open = 1'b0;
    wait_power_state(STATE_OFF, 400);
    note("cluster off after the abort");
    check_counts(1, 1);
    expect_quiet(2000);

    // Power on and abort a partial transform while running
    power_on_and_reload();
    set_run();
    queue_transform(3, 300);
    wait_input(BEATS + 600 + 300, 20000);
    repeat (50) @(posedge core_clk);
    note("abort requested while running");
    cluster_write(CTRL, CTRL_RUN | CTRL_ABORT);
    cluster_read(CTRL, value);
    for (int poll = 0; value[3]; poll++) begin
      if (poll > 200) begin
        fail("CTRL.ABORT does not clear");
      end
      cluster_read(CTRL, value);
    end
    queue_transform(2, BEATS);
    wait_transforms(2, 20000);
    expect_quiet(2000);
    check_counts(2, 2);
    check_engines(2);
  endtask

  // Check the register map's edges
  task automatic check_register_map();
    logic [31:0] value;
    cluster_read(POSITION, value);
    if (value != ENGINE_POSITIONS) begin
      fail($sformatf("POSITION reads %08x", value));
    end
    expect_status(KIND_READ, STATION_CLUSTER, 16'h0005, STATUS_NO_REGISTER, "read of cluster address 5");
    expect_status(KIND_WRITE, STATION_CLUSTER, 16'h0100, STATUS_NO_REGISTER, "write of cluster address 0x100");
    expect_status(KIND_READ, 4'd5, 16'h1800, STATUS_NO_REGISTER, "engine read with address bits 15:12 set");
    expect_status(KIND_WRITE, STATION_BROADCAST, 16'h2000, STATUS_NO_REGISTER, "broadcast write with address bits 15:12 set");
    expect_status(KIND_READ, STATION_BROADCAST, PROGRAM_BASE, STATUS_NO_REGISTER, "broadcast read");
    note("register map edges answered");
  endtask

  // Send one transform with no successor
  task automatic run_lone_transform();
    logic [31:0] status;

    watchdog_ns = 100000.0;
    release_resets();
    bring_up();
    set_run();
    source_gap_percent = 30;
    queue_transform(2, BEATS);
    note("one transform with gaps in the input");
    wait_transforms(1, 20000);
    expect_quiet(3000);
    check_counts(1, 0);
    check_engines(1);
    cluster_read(STATUS, status);
    if (status[23:16] != 0 || status[31:24] != 8'hff) begin
      fail($sformatf("STATUS %08x after the last transform, expected idle and drained", status));
    end
    check_register_map();
  endtask

  // Hold the input until the run bit is set
  task automatic run_run_gate();
    logic [31:0] value;
    int accepted;

    watchdog_ns = 150000.0;
    rail_delay_cycles = 150;
    queue_transform(3, BEATS);
    release_resets();

    // Write the run bit before the cluster is on
    cluster_read(STATUS, value);
    if (value[3:0] == STATE_ON) begin
      fail("cluster on before the rail acknowledge");
    end
    cluster_write(CTRL, CTRL_RUN);
    cluster_read(CTRL, value);
    if (value[0]) begin
      fail($sformatf("RUN set in power state %0d", value[3:0]));
    end
    note("run bit ignored while powering up");

    bring_up();
    repeat (500) @(posedge core_clk);
    set_run();
    wait_input(400, 20000);

    // Clear the run bit mid-transform
    cluster_write(CTRL, 32'h0);
    input_open = 1'b0;
    accepted = source_accepted;
    note($sformatf("run bit cleared at input beat %0d", accepted));
    repeat (2000) @(posedge core_clk);
    if (source_accepted > accepted + 2) begin
      fail($sformatf("%0d beats accepted after the run bit cleared", source_accepted - accepted));
    end
    set_run();
    wait_transforms(1, 20000);
    expect_quiet(500);
    check_counts(1, 0);
    check_engines(1);
  endtask

  // Run the engines out of step on the shared memory
  task automatic run_contention();
    logic [31:0] value;

    watchdog_ns = 150000.0;
    release_resets();
    bring_up();

    // Hold the odd positions back, so that the even ones write their exchange first
    for (int p = 1; p < ENGINES; p += 2) begin
      ring_write(4'(ENGINE_AT[p]), ENGINE_CONTROL, 32'h1);
    end
    set_run();
    for (int t = 0; t < 3; t++) begin
      queue_transform(t, BEATS);
    end
    wait_input(BEATS, 20000);
    repeat (1500) @(posedge core_clk);
    ring_read(4'(ENGINE_AT[0]), ENGINE_STATUS, value);
    if (value[6:5] != 2'd1) begin
      fail($sformatf("position 0 STATUS %08x while the odd positions are held, expected phase 1", value));
    end
    ring_read(4'(ENGINE_AT[1]), ENGINE_STATUS, value);
    if (value[4]) begin
      fail($sformatf("position 1 STATUS %08x, expected the held engine idle", value));
    end
    note("even positions wait for the exchange writes of the held ones");

    // Release the held engines a few hundred cycles apart
    for (int p = ENGINES - 1; p > 0; p -= 2) begin
      ring_write(4'(ENGINE_AT[p]), ENGINE_CONTROL, 32'h0);
      note($sformatf("position %0d released", p));
      repeat (300) @(posedge core_clk);
    end
    wait_transforms(3, 20000);
    expect_quiet(500);
    check_counts(3, 0);
    check_engines(3);
  endtask

  // Meet on the banks in the order that the bank order programs plan
  logic [27:0] order_words [ENGINES * PROGRAM_WORDS];
  logic [63:0] order_beats [BEATS];

  task automatic read_order_files();
    order_words[ENGINES * PROGRAM_WORDS - 1] = 28'hdead_bee;
    order_beats[BEATS - 1] = UNREAD;
    $readmemh("tests/cases/bank_order_program.hex", order_words);
    $readmemh("tests/cases/bank_order_out.hex", order_beats);
    if (order_words[ENGINES * PROGRAM_WORDS - 1] === 28'hdead_bee || order_beats[BEATS - 1] === UNREAD) begin
      fail("bank order program or result file is missing or short");
    end
  endtask

  function automatic logic [31:0] order_word(input int position, input int w);
    return {4'h0, order_words[position * PROGRAM_WORDS + w]};
  endfunction

  task automatic load_order_programs();
    bit shared;

    // Broadcast the words that every position shares, and send the rest to each station
    note("loading the bank order programs");
    for (int w = 0; w < PROGRAM_WORDS; w++) begin
      shared = 1'b1;
      for (int p = 1; p < ENGINES; p++) begin
        shared = shared && (order_word(p, w) === order_word(0, w));
      end
      if (shared) begin
        ring_stream_write(STATION_BROADCAST, PROGRAM_BASE + 16'(w), order_word(0, w));
      end else begin
        for (int e = ENGINES - 1; e >= 0; e--) begin
          ring_stream_write(4'(e), PROGRAM_BASE + 16'(w), order_word(POSITION_OF[e], w));
        end
      end
    end

    // Load the phase-1 twiddles that the group operations read
    for (int lane = 0; lane < 2; lane++) begin
      for (int n = 0; n < PHASE1_TWIDDLES; n++) begin
        ring_stream_write(STATION_BROADCAST, LANE_SLOT_BASE[lane] + 16'(TWIDDLE_SLOT + n), twiddle(0, lane, n));
      end
    end
    ring_stream_finish();
  endtask

  task automatic run_bank_order();
    logic [31:0] value;

    watchdog_ns = 100000.0;
    read_order_files();
    release_resets();
    wait_power_state(STATE_ON, 200);
    rail_hold = 1'b1;
    load_order_programs();

    // Hold every engine with its stop bit while the input arrives
    ring_write(STATION_BROADCAST, ENGINE_CONTROL, 32'h1);
    set_run();
    queue_input(0, BEATS);
    for (int b = 0; b < BEATS; b++) begin
      expected_beats.push_back(order_beats[b]);
    end
    wait_input(BEATS, 20000);
    for (int e = 0; e < ENGINES; e++) begin
      ring_read(4'(e), ENGINE_STATUS, value);
      for (int poll = 0; !value[10]; poll++) begin
        if (poll > 50) begin
          fail($sformatf("engine %0d STATUS %08x, its input never reached the data memories", e, value));
        end
        ring_read(4'(e), ENGINE_STATUS, value);
      end
    end
    note("every engine holds its input");

    // Start all engines in one cycle with the run bit
    cluster_write(CTRL, 32'h0);
    input_open = 1'b0;
    ring_write(STATION_BROADCAST, ENGINE_CONTROL, 32'h0);
    set_run();
    note("engines started together, waiting for the bank words to drain");
    wait_transforms(1, 20000);
    note("every bank word matches the grant order of the interface guide");
    expect_quiet(500);
    check_counts(1, 0);
    check_engines(1);
  endtask

  // Run a short program full of operand hazards
  logic [27:0] hazard_words [PROGRAM_WORDS];
  logic [31:0] hazard_data [ENGINES * 2 * HAZARD_SLOTS];

  task automatic run_forward_hazard();
    int tags [ENGINES][HAZARD_READS];
    logic [63:0] response;
    logic [31:0] value;
    logic [31:0] expected;
    int lane;
    int slot;

    watchdog_ns = 100000.0;
    hazard_words[PROGRAM_WORDS - 1] = 28'hdead_bee;
    hazard_data[ENGINES * 2 * HAZARD_SLOTS - 1] = 32'hdead_beef;
    $readmemh("tests/cases/hazard_program.hex", hazard_words);
    $readmemh("tests/cases/hazard_data_positions.hex", hazard_data);
    if (hazard_words[PROGRAM_WORDS - 1] === 28'hdead_bee || hazard_data[ENGINES * 2 * HAZARD_SLOTS - 1] === 32'hdead_beef) begin
      fail("hazard program or data file is missing or short");
    end
    release_resets();
    wait_power_state(STATE_ON, 200);
    rail_hold = 1'b1;

    // Load the hazard program into every engine
    note("loading the hazard program");
    for (int w = 0; w < PROGRAM_WORDS; w++) begin
      ring_stream_write(STATION_BROADCAST, PROGRAM_BASE + 16'(w), {4'h0, hazard_words[w]});
    end
    ring_stream_finish();

    // Run it once on the first case's input
    set_run();
    queue_input(0, BEATS);
    wait_input(BEATS, 20000);
    for (int e = 0; e < ENGINES; e++) begin
      for (int poll = 0; ; poll++) begin
        if (poll > 200) begin
          fail($sformatf("the hazard program does not end on engine %0d", e));
        end
        ring_read(4'(e), ENGINE_TRANSFORMS, value);
        if (value[15:0] == 1) begin
          break;
        end
      end
    end
    cluster_write(CTRL, 32'h0);
    input_open = 1'b0;
    note("hazard program ended on every engine");

    // Compare every engine's data memory with the model, sixteen slots of each at a time
    for (int first = 0; first < 2 * HAZARD_SLOTS; first += HAZARD_READS) begin
      for (int e = ENGINES - 1; e >= 0; e--) begin
        for (int r = 0; r < HAZARD_READS; r++) begin
          lane = (first + r) / HAZARD_SLOTS;
          slot = (first + r) % HAZARD_SLOTS;
          ring_post(KIND_READ, 4'(e), LANE_SLOT_BASE[lane] + 16'(slot), '0, tags[e][r]);
        end
      end
      for (int e = ENGINES - 1; e >= 0; e--) begin
        for (int r = 0; r < HAZARD_READS; r++) begin
          lane = (first + r) / HAZARD_SLOTS;
          slot = (first + r) % HAZARD_SLOTS;
          ring_collect(tags[e][r], response);
          expected = hazard_data[POSITION_OF[e] * 2 * HAZARD_SLOTS + first + r];
          if (response[61:60] != STATUS_OK || response[31:0] !== expected) begin
            fail($sformatf("position %0d lane %0d slot %0d returned %016x, expected %08x", POSITION_OF[e], lane,
                           slot, response, expected));
          end
        end
      end
    end
    for (int e = 0; e < ENGINES; e++) begin
      ring_read(4'(e), ENGINE_STATUS, value);
      if (value[4] || value[19:16] != 0) begin
        fail($sformatf("engine %0d STATUS %08x after the hazard program", e, value));
      end
    end
    note("every engine's data memory matches the model");
  endtask

  // Fault every engine's program and clear the faults
  //
  // A faulted engine starts no other transform until it is reset, so a core
  // reset separates the rounds. Over the rounds every engine meets a fault of
  // the address patterns, besides one of the others.
  typedef enum int {
    KIND_CLASS,
    KIND_DESTINATION,
    KIND_LOOP,
    KIND_SYNC,
    KIND_PATTERN,
    KIND_STAGE,
    KIND_C_KIND,
    KIND_EXCHANGE_DM
  } fault_kind_t;

  localparam fault_kind_t FAULT_PLAN [FAULT_ROUNDS][ENGINES] = '{
    '{KIND_CLASS, KIND_CLASS, KIND_DESTINATION, KIND_DESTINATION, KIND_LOOP, KIND_LOOP, KIND_SYNC, KIND_SYNC},
    '{KIND_PATTERN, KIND_STAGE, KIND_PATTERN, KIND_STAGE, KIND_PATTERN, KIND_STAGE, KIND_PATTERN, KIND_STAGE},
    '{KIND_C_KIND, KIND_EXCHANGE_DM, KIND_C_KIND, KIND_EXCHANGE_DM, KIND_C_KIND, KIND_EXCHANGE_DM, KIND_C_KIND,
      KIND_EXCHANGE_DM}
  };

  function automatic logic [3:0] fault_bits(input fault_kind_t kind);
    case (kind)
      KIND_DESTINATION, KIND_EXCHANGE_DM: return 4'b0010;
      KIND_LOOP: return 4'b0100;
      default: return 4'b0001;
    endcase
  endfunction

  task automatic load_fault(input int e, input fault_kind_t kind);
    case (kind)
      KIND_CLASS: ring_write(4'(e), PROGRAM_BASE, {4'h0, FAULT_CLASS});
      KIND_DESTINATION: ring_write(4'(e), PROGRAM_BASE, {4'h0, FAULT_DESTINATION});
      KIND_LOOP: ring_write(4'(e), PROGRAM_BASE, {4'h0, FAULT_LOOP});
      KIND_SYNC: ring_write(4'(e), PROGRAM_BASE, {4'h0, FAULT_SYNC});
      KIND_PATTERN: ring_write(4'(e), PROGRAM_BASE, {4'h0, FAULT_PATTERN});
      KIND_C_KIND: ring_write(4'(e), PROGRAM_BASE, {4'h0, FAULT_C_KIND});
      KIND_EXCHANGE_DM: ring_write(4'(e), PROGRAM_BASE, {4'h0, FAULT_EXCHANGE_DM});
      default: begin
        ring_write(4'(e), PROGRAM_BASE, {4'h0, STAGE_LOOP});
        ring_write(4'(e), PROGRAM_BASE + 16'd1, {4'h0, GROUP_OPERATION});
        ring_write(4'(e), PROGRAM_BASE + 16'd2, {4'h0, NO_OPERATION});
      end
    endcase
  endtask

  task automatic run_program_fault();
    logic [31:0] value;
    logic [3:0] expected;

    watchdog_ns = 150000.0;
    release_resets();
    wait_power_state(STATE_ON, 200);
    rail_hold = 1'b1;

    // End every program right after its faulty words
    // An engine that misses its fault then ends the program cleanly instead
    // of running into unwritten words, which may hold a fault of another kind.
    for (int w = 0; w < FAULT_FILL_WORDS; w++) begin
      ring_stream_write(STATION_BROADCAST, PROGRAM_BASE + 16'(w), {4'h0, PROGRAM_END});
    end
    ring_stream_finish();

    for (int round = 0; round < FAULT_ROUNDS; round++) begin
      // Reset the core domain between rounds, which keeps the program memories
      if (round > 0) begin
        input_open = 1'b0;
        #(core_period_ns * 0.37);
        core_rst_n = 1'b0;
        flush_traffic();
        repeat (20) @(posedge core_clk);
        #(core_period_ns * 0.61);
        core_rst_n = 1'b1;
        note("core reset between rounds");
        wait_power_state(STATE_ON, 200);
      end

      // Give each chain position a program whose first words fault
      note($sformatf("loading faulty programs, round %0d", round));
      for (int p = 0; p < ENGINES; p++) begin
        load_fault(ENGINE_AT[p], FAULT_PLAN[round][p]);
      end
      set_run();
      queue_input(1, BEATS);
      wait_input(BEATS, 20000);
      for (int poll = 0; ; poll++) begin
        if (poll > 200) begin
          fail("engine faults never reach ERRORS");
        end
        cluster_read(ERRORS, value);
        if (value[7:0] == 8'hff) begin
          break;
        end
      end
      note("every engine reports its fault");
      cluster_write(CTRL, 32'h0);
      input_open = 1'b0;

      // Check each engine's fault bits, then clear them
      for (int p = 0; p < ENGINES; p++) begin
        expected = fault_bits(FAULT_PLAN[round][p]);
        ring_read(4'(ENGINE_AT[p]), ENGINE_STATUS, value);
        if (value[19:16] != expected || !value[8] || value[4]) begin
          fail($sformatf("position %0d STATUS %08x, expected fault bits %b and the engine idle", p, value, expected));
        end
        ring_write(4'(ENGINE_AT[p]), ENGINE_STATUS, 32'h000f_0000);
      end
      cluster_read(ERRORS, value);
      if (value != 0) begin
        fail($sformatf("ERRORS reads %08x after the faults were cleared", value));
      end
      for (int e = 0; e < ENGINES; e++) begin
        ring_read(4'(e), ENGINE_STATUS, value);
        if (value[19:16] != 0 || value[8]) begin
          fail($sformatf("engine %0d STATUS %08x after clearing", e, value));
        end
      end
      note("faults cleared");
    end
  endtask

  // Select and run the test
  initial begin
    int seed;

    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    read_cases();
    read_engine_files();

    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "power_cycle": run_power_cycle();
      "power_abort": run_power_abort();
      "lone_transform": run_lone_transform();
      "run_gate": run_run_gate();
      "contention": run_contention();
      "bank_order": run_bank_order();
      "forward_hazard": run_forward_hazard();
      "program_fault": run_program_fault();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    pass();
  end

endmodule
