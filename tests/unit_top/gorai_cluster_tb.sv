// Cluster top unit test with engine models
module gorai_cluster_tb;

  localparam int BEATS = 1024;
  localparam logic [23:0] POSITIONS = 24'hF59D10;
  localparam int STATE_OFF = 0;
  localparam int STATE_RAIL_DOWN = 9;
  localparam int STATE_ON = 5;

  // Clocks: core at 1,176 ps, ring near 10 ns with its own phase
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.588 core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #5.003 ring_clk = ~ring_clk;
  end

  int core_cycle = 0;
  int ring_cycle = 0;
  int errors = 0;
  string test_name;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // Watchdog
  initial begin
    #2000000;
    $display("gorai_cluster_tb FAIL: watchdog in test %s", test_name);
    $fatal(1, "watchdog expired");
  end

  logic [63:0] s_in_data;
  logic        s_in_valid;
  logic        s_in_ready;
  logic [63:0] r_out_data;
  logic        r_out_valid;
  logic        r_out_ready;
  logic        ring_in_valid;
  logic [63:0] ring_in_data;
  logic        ring_in_ready;
  logic        ring_out_valid;
  logic [63:0] ring_out_data;
  logic        ring_out_ready;
  logic        pwr_req;
  logic        pwr_ack;
  logic        scan_mode;
  logic        scan_en;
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

  // Board regulator: the rail follows the request after 200 ns
  initial begin
    pwr_ack = 1'b0;
    forever begin
      @(pwr_req);
      #200;
      pwr_ack = pwr_req;
    end
  end

  // Sample source
  logic [63:0] source_queue [$];
  int          source_percent = 100;
  int          beats_taken = 0;

  function automatic logic [31:0] sample(input int transform, input int n);
    return {4'(transform), 12'(n), 4'(transform) + 4'h5, 12'(n) ^ 12'hA5A};
  endfunction

  always @(posedge core_clk) begin
    if (s_in_valid && s_in_ready) begin
      void'(source_queue.pop_front());
      beats_taken <= beats_taken + 1;
    end
    if ((source_queue.size() != 0) && ($urandom_range(99) < source_percent)) begin
      s_in_valid <= 1'b1;
      s_in_data <= source_queue[0];
    end else begin
      s_in_valid <= 1'b0;
    end
  end

  // Result sink
  logic [63:0] expected [$];
  int          sink_percent = 100;
  int          beats_out = 0;

  always @(posedge core_clk) begin
    if (r_out_valid && r_out_ready) begin
      if (expected.size() == 0) begin
        $display("ERROR unexpected result beat %h", r_out_data);
        errors++;
      end else begin
        logic [63:0] want;
        want = expected.pop_front();
        if (r_out_data !== want) begin
          $display("ERROR result beat %0d: %h, expected %h", beats_out, r_out_data, want);
          errors++;
        end
      end
      beats_out <= beats_out + 1;
    end
    r_out_ready <= ($urandom_range(99) < sink_percent);
  end

  // Queue a transform's beats and, unless it will be cut, its results
  task automatic send_transform(input int transform, input int beats, input bit expect_results);
    for (int i = 0; i < beats; i++) begin
      source_queue.push_back({sample(transform, 2 * i + 1), sample(transform, 2 * i)});
    end
    if (expect_results) begin
      for (int r = 0; r < BEATS; r++) begin
        int row;
        int p;
        row = r / 8;
        p = r % 8;
        expected.push_back({sample(transform, 16 * row + p + 8), sample(transform, 16 * row + p)});
      end
    end
  endtask

  task automatic wait_results_out();
    int guard;
    guard = 0;
    while ((expected.size() != 0) && (guard < 200000)) begin
      @(posedge core_clk);
      guard++;
    end
    if (expected.size() != 0) begin
      $display("ERROR %0d result beats never left", expected.size());
      errors++;
    end
  endtask

  // Ring driver and receiver
  logic [63:0] ring_queue [$];
  logic [63:0] ring_received [$];
  int          ring_ready_percent = 100;
  int          ring_tag = 0;

  always @(posedge ring_clk) begin
    if (ring_in_valid && ring_in_ready) begin
      void'(ring_queue.pop_front());
    end
    if (ring_queue.size() != 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_queue[0];
    end else begin
      ring_in_valid <= 1'b0;
    end
  end

  // Note the ring cycle at which each tag enters and leaves
  int ring_entered [256];
  int ring_left [256];

  always @(posedge ring_clk) begin
    if (ring_in_valid && ring_in_ready) begin
      ring_entered[ring_in_data[55:48]] <= ring_cycle;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_out_valid && ring_out_ready) begin
      ring_received.push_back(ring_out_data);
      ring_left[ring_out_data[55:48]] <= ring_cycle;
    end
    ring_out_ready <= ($urandom_range(99) < ring_ready_percent);
  end

  // Send one frame and wait for the frame with its tag
  task automatic ring_frame(input logic [1:0] kind, input int station, input logic [15:0] addr,
                            input logic [31:0] data, output logic [63:0] answer);
    logic [7:0] tag;
    int         guard;
    bit         found;
    tag = 8'(ring_tag);
    ring_tag++;
    ring_queue.push_back({kind, 2'd0, 4'(station), tag, addr, data});
    found = 1'b0;
    guard = 0;
    while (!found && (guard < 5000)) begin
      @(posedge ring_clk);
      guard++;
      for (int i = 0; i < ring_received.size(); i++) begin
        if (!found && (ring_received[i][55:48] == tag)) begin
          answer = ring_received[i];
          ring_received.delete(i);
          found = 1'b1;
        end
      end
    end
    if (!found) begin
      $display("ERROR ring frame to station %0d address %h got no answer", station, addr);
      errors++;
      answer = '0;
    end
  endtask

  task automatic reg_read(input int station, input logic [15:0] addr, output logic [31:0] data,
                          output logic [1:0] status);
    logic [63:0] answer;
    ring_frame(2'd0, station, addr, 32'h0BAD_0000, answer);
    if (answer[63:62] != 2'd2) begin
      $display("ERROR read of station %0d address %h: frame kind %0d", station, addr, answer[63:62]);
      errors++;
    end
    data = answer[31:0];
    status = answer[61:60];
  endtask

  task automatic reg_write(input int station, input logic [15:0] addr, input logic [31:0] data,
                           output logic [1:0] status);
    logic [63:0] answer;
    ring_frame(2'd1, station, addr, data, answer);
    status = answer[61:60];
  endtask

  task automatic expect_read(input int station, input logic [15:0] addr, input logic [31:0] want);
    logic [31:0] data;
    logic [1:0]  status;
    reg_read(station, addr, data, status);
    if (status != 2'd0 || data !== want) begin
      $display("ERROR station %0d address %h: status %0d data %h, expected %h", station, addr, status, data, want);
      errors++;
    end
  endtask

  task automatic write_ok(input int station, input logic [15:0] addr, input logic [31:0] data);
    logic [1:0] status;
    reg_write(station, addr, data, status);
    if (status != 2'd0) begin
      $display("ERROR write to station %0d address %h: status %0d", station, addr, status);
      errors++;
    end
  endtask

  function automatic int power_state();
    return int'(dut.u_power_sequencer.state);
  endfunction

  task automatic wait_power_state(input int state, input int limit);
    int guard;
    guard = 0;
    while ((power_state() != state) && (guard < limit)) begin
      @(posedge core_clk);
      guard++;
    end
    if (power_state() != state) begin
      $display("ERROR power state %0d, expected %0d", power_state(), state);
      errors++;
    end
  endtask

  // Print each power state change with its core cycle
  int last_state = -1;

  always @(posedge core_clk) begin
    if (power_state() != last_state) begin
      $display("cluster: cycle %0d power state %0d", core_cycle, power_state());
      last_state <= power_state();
    end
  end

  // No port takes a transfer while its domain is in reset
  always @(posedge core_clk) begin
    if (!core_rst_n && (s_in_ready || r_out_valid)) begin
      $display("ERROR west or east port active during core reset");
      errors++;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n && (ring_in_ready || ring_out_valid)) begin
      $display("ERROR ring port active during ring reset");
      errors++;
    end
  end

  // The rail request never falls unless a power-off asked for it
  bit rail_may_drop = 1'b0;

  always @(negedge pwr_req) begin
    if (!rail_may_drop) begin
      $display("ERROR pwr_req fell at %0t", $time);
      errors++;
    end
  end

  // No unknown leaves a clamp outside test mode
  always @(posedge core_clk) begin
    if (core_rst_n && !scan_mode) begin
      if ($isunknown(dut.g_clamp[0].outputs_clamped) || $isunknown(dut.g_clamp[3].outputs_clamped)
          || $isunknown(dut.g_clamp[7].outputs_clamped)) begin
        $display("ERROR unknown value past a clamp at %0t", $time);
        errors++;
      end
    end
  end

  // Bring the cluster up to ON
  task automatic power_up();
    core_rst_n <= 1'b0;
    ring_rst_n <= 1'b0;
    repeat (5) @(posedge ring_clk);
    core_rst_n <= 1'b1;
    ring_rst_n <= 1'b1;
    wait_power_state(STATE_ON, 5000);
    repeat (5) @(posedge ring_clk);
  endtask

  // Bring the cluster up with RUN set
  task automatic start_cluster();
    power_up();
    write_ok(8, 16'h0000, 32'h1);
    expect_read(8, 16'h0000, 32'h1);
  endtask

  // Tests
  task automatic test_stream();
    int first;
    int taken;
    $display("cluster: three transforms with random output stalls");
    start_cluster();
    sink_percent = 60;
    send_transform(1, BEATS, 1'b1);
    send_transform(2, BEATS, 1'b1);
    send_transform(3, BEATS, 1'b1);
    wait (beats_taken >= 10);
    first = core_cycle;
    taken = beats_taken;
    repeat (500) @(posedge core_clk);
    $display("cluster: input took %0d beats in 500 cycles", beats_taken - taken);
    if (beats_taken - taken < 490) begin
      $display("ERROR input rate below one beat a cycle");
      errors++;
    end
    wait (beats_taken >= 2 * BEATS);
    sink_percent = 100;
    wait_results_out();
    repeat (20) @(posedge core_clk);
    expect_read(8, 16'h0003, 32'h0000_0003);
    expect_read(8, 16'h0002, 32'h0);
    expect_read(8, 16'h0004, {8'd0, POSITIONS});
  endtask

  task automatic test_ring();
    logic [63:0] answer;
    logic [31:0] data;
    logic [1:0]  status;
    $display("cluster: ring accesses");
    start_cluster();
    for (int e = 0; e < 8; e++) begin
      int p;
      p = int'(POSITIONS[3 * e +: 3]);
      expect_read(e, 16'h0006, {20'h0, 8'(p), 4'h6});
      write_ok(e, 16'h0005, 32'hC0DE_0000 + e);
    end
    for (int e = 0; e < 8; e++) begin
      expect_read(e, 16'h0005, 32'hC0DE_0000 + e);
    end

    // Broadcast write reaches every engine
    reg_write(15, 16'h0009, 32'hB0AD_CA57, status);
    if (status != 2'd0) begin
      $display("ERROR broadcast status %0d", status);
      errors++;
    end
    for (int e = 0; e < 8; e++) begin
      expect_read(e, 16'h0009, 32'hB0AD_CA57);
    end

    // Answers without an access
    reg_read(3, 16'h1005, data, status);
    if (status != 2'd2) begin
      $display("ERROR engine address above 12 bits: status %0d", status);
      errors++;
    end
    reg_read(8, 16'h0040, data, status);
    if (status != 2'd2) begin
      $display("ERROR unknown cluster register: status %0d", status);
      errors++;
    end
    reg_read(15, 16'h0001, data, status);
    if (status != 2'd2) begin
      $display("ERROR broadcast read: status %0d", status);
      errors++;
    end
    reg_write(15, 16'h2001, 32'h1, status);
    if (status != 2'd2) begin
      $display("ERROR broadcast to a bad address: status %0d", status);
      errors++;
    end

    // Frames that no station owns pass unchanged
    ring_frame(2'd0, 12, 16'h0001, 32'h1234_5678, answer);
    if (answer[63:62] != 2'd0 || answer[31:0] != 32'h1234_5678) begin
      $display("ERROR request for station 12 changed: %h", answer);
      errors++;
    end
    ring_frame(2'd3, 2, 16'h0001, 32'h8765_4321, answer);
    if (answer[63:62] != 2'd3 || answer[31:0] != 32'h8765_4321) begin
      $display("ERROR reserved frame changed: %h", answer);
      errors++;
    end
    ring_frame(2'd2, 4, 16'h0001, 32'h0F0F_0F0F, answer);
    if (answer[63:62] != 2'd2 || answer[31:0] != 32'h0F0F_0F0F) begin
      $display("ERROR response frame changed: %h", answer);
      errors++;
    end

    // Time a frame through, a cluster read and an engine read
    ring_frame(2'd0, 13, 16'h0001, 32'h0, answer);
    $display("cluster: frame through the ring in %0d ring cycles", ring_left[answer[55:48]] - ring_entered[answer[55:48]]);
    ring_frame(2'd0, 8, 16'h0001, 32'h0, answer);
    $display("cluster: cluster read in %0d ring cycles", ring_left[answer[55:48]] - ring_entered[answer[55:48]]);
    ring_frame(2'd0, 0, 16'h0001, 32'h0, answer);
    $display("cluster: engine 0 read in %0d ring cycles", ring_left[answer[55:48]] - ring_entered[answer[55:48]]);
    ring_frame(2'd0, 8, 16'h0001, 32'h0, answer);
    $display("cluster: cluster read in %0d ring cycles", ring_left[answer[55:48]] - ring_entered[answer[55:48]]);

    // Back-to-back traffic with a stalling receiver
    ring_ready_percent = 40;
    for (int i = 0; i < 40; i++) begin
      ring_queue.push_back({2'd0, 2'd0, 4'(i % 9), 8'(200 + i), 16'h0004, 32'h0});
    end
    repeat (1500) @(posedge ring_clk);
    ring_ready_percent = 100;
    repeat (50) @(posedge ring_clk);
    if (ring_received.size() != 40) begin
      $display("ERROR %0d of 40 queued frames returned", ring_received.size());
      errors++;
    end
    for (int i = 0; i < 40 && ring_received.size() != 0; i++) begin
      answer = ring_received.pop_front();
      if (answer[55:48] != 8'(200 + i) || answer[63:62] != 2'd2 || answer[61:60] != 2'd0) begin
        $display("ERROR queued frame %0d: %h", i, answer);
        errors++;
      end
    end
  endtask

  task automatic test_power();
    logic [31:0] data;
    logic [1:0]  status;
    int          t0;
    int          ok_reads;
    int          blocked_reads;
    $display("cluster: power-off in mid-transform, then power-on");
    start_cluster();
    send_transform(1, BEATS, 1'b1);
    send_transform(2, BEATS, 1'b1);
    wait (beats_taken >= BEATS + 600);

    // Request power-off with reads of every engine around it
    rail_may_drop = 1'b1;
    for (int e = 0; e < 8; e++) begin
      ring_queue.push_back({2'd0, 2'd0, 4'(e), 8'(100 + e), 16'h0002, 32'h0});
    end
    t0 = core_cycle;
    write_ok(8, 16'h0000, 32'h3);
    for (int e = 0; e < 8; e++) begin
      ring_queue.push_back({2'd0, 2'd0, 4'(e), 8'(110 + e), 16'h0002, 32'h0});
    end
    wait_results_out();
    if (beats_taken != 2 * BEATS) begin
      $display("ERROR input took %0d beats, expected %0d", beats_taken, 2 * BEATS);
      errors++;
    end
    send_transform(3, 16, 1'b0);
    wait_power_state(STATE_OFF, 20000);
    $display("cluster: power-off took %0d core cycles after the write", core_cycle - t0);
    repeat (100) @(posedge core_clk);
    if (beats_taken != 2 * BEATS || s_in_ready || pwr_req) begin
      $display("ERROR after power-off: beats %0d, s_in_ready %b, pwr_req %b", beats_taken, s_in_ready, pwr_req);
      errors++;
    end
    source_queue.delete();

    // Reads around the request end with data or as blocked
    ok_reads = 0;
    blocked_reads = 0;
    while (ring_received.size() != 0) begin
      logic [63:0] answer;
      answer = ring_received.pop_front();
      if (answer[63:62] == 2'd2 && answer[61:60] == 2'd0) begin
        ok_reads++;
      end else if (answer[63:62] == 2'd2 && answer[61:60] == 2'd1) begin
        blocked_reads++;
      end else begin
        $display("ERROR read around power-off: %h", answer);
        errors++;
      end
    end
    $display("cluster: %0d reads answered, %0d blocked", ok_reads, blocked_reads);
    if (ok_reads + blocked_reads != 16) begin
      $display("ERROR %0d of 16 reads around power-off answered", ok_reads + blocked_reads);
      errors++;
    end
    expect_read(8, 16'h0000, 32'h0);
    reg_read(5, 16'h0002, data, status);
    if (status != 2'd1) begin
      $display("ERROR read of an engine that is off: status %0d", status);
      errors++;
    end
    write_ok(8, 16'h0000, 32'h1);
    expect_read(8, 16'h0000, 32'h0);
    expect_read(8, 16'h0001, {8'h00, 8'h00, 8'hFF, 8'h20});

    // Power-on, then reload and run
    rail_may_drop = 1'b0;
    t0 = core_cycle;
    write_ok(8, 16'h0000, 32'h4);
    wait_power_state(STATE_ON, 20000);
    $display("cluster: power-on took %0d core cycles after the write", core_cycle - t0);
    expect_read(8, 16'h0000, 32'h0);
    expect_read(2, 16'h0005, {20'h0, 8'd4, 4'h5});
    write_ok(8, 16'h0000, 32'h1);
    send_transform(4, BEATS, 1'b1);
    wait_results_out();
    expect_read(8, 16'h0003, 32'h0000_0003);
  endtask

  task automatic test_abort();
    $display("cluster: abort of a partial transform");
    start_cluster();
    write_ok(8, 16'h0000, 32'h9);
    expect_read(8, 16'h0000, 32'h1);
    send_transform(1, 300, 1'b0);
    wait (source_queue.size() == 0);
    repeat (50) @(posedge core_clk);
    write_ok(8, 16'h0000, 32'h9);
    repeat (3000) @(posedge core_clk);
    expect_read(8, 16'h0000, 32'h1);
    expect_read(8, 16'h0003, 32'h0001_0000);
    send_transform(2, BEATS, 1'b1);
    wait_results_out();
    expect_read(8, 16'h0003, 32'h0001_0001);

    // Abort and power-off together on a source that stopped
    send_transform(3, 77, 1'b0);
    wait (source_queue.size() == 0);
    repeat (20) @(posedge core_clk);
    rail_may_drop = 1'b1;
    write_ok(8, 16'h0000, 32'hB);
    wait_power_state(STATE_OFF, 20000);
    expect_read(8, 16'h0003, 32'h0002_0001);
  endtask

  task automatic test_ring_reset();
    logic [63:0] answer;
    int          edges;
    $display("cluster: ring reset alone in mid-traffic");
    start_cluster();
    send_transform(1, BEATS, 1'b1);
    for (int i = 0; i < 12; i++) begin
      ring_queue.push_back({2'd0, 2'd0, 4'(i % 9), 8'(50 + i), 16'h0001, 32'h0});
    end
    repeat (7) @(posedge ring_clk);
    #1.7;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    ring_queue.delete();
    ring_received.delete();
    #2.1;
    ring_rst_n = 1'b1;

    // The first frame offered is taken at the third edge after release
    ring_queue.push_back({2'd0, 2'd0, 4'd8, 8'd77, 16'h0004, 32'h0});
    edges = 0;
    while (!(ring_in_valid && ring_in_ready)) begin
      @(posedge ring_clk);
      edges++;
    end
    $display("cluster: first frame after ring reset taken at edge %0d", edges);
    if (edges != 3) begin
      $display("ERROR first frame taken at edge %0d after release, expected 3", edges);
      errors++;
    end
    repeat (60) @(posedge ring_clk);
    answer = ring_received.size() ? ring_received.pop_front() : '0;
    if (answer[55:48] != 8'd77 || answer[31:0] != {8'd0, POSITIONS}) begin
      $display("ERROR first frame after ring reset: %h", answer);
      errors++;
    end
    if (power_state() != STATE_ON) begin
      $display("ERROR ring reset moved the power state to %0d", power_state());
      errors++;
    end
    for (int e = 0; e < 8; e++) begin
      expect_read(e, 16'h0001, {20'h0, 8'(POSITIONS[3 * e +: 3]), 4'h1});
    end
    wait_results_out();
    expect_read(8, 16'h0003, 32'h0000_0001);
  endtask

  task automatic test_core_reset();
    logic [63:0] answer;
    int          t0;
    $display("cluster: core reset alone in mid-traffic");
    start_cluster();
    send_transform(1, BEATS, 1'b0);
    wait (beats_taken >= 400);
    ring_queue.push_back({2'd0, 2'd0, 4'd6, 8'd90, 16'h0003, 32'h0});
    repeat (3) @(posedge ring_clk);
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    #0.01;
    if (s_in_ready) begin
      $display("ERROR s_in_ready still 1 after the reset asserted");
      errors++;
    end
    repeat (20) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    source_queue.delete();
    expected.delete();
    wait_power_state(STATE_ON, 5000);
    repeat (50) @(posedge ring_clk);
    answer = ring_received.size() ? ring_received.pop_front() : '0;
    if (answer[55:48] != 8'd90 || answer[63:62] != 2'd2) begin
      $display("ERROR engine access across core reset: %h", answer);
      errors++;
    end
    $display("cluster: access across core reset answered with status %0d", answer[61:60]);
    expect_read(8, 16'h0000, 32'h0);
    if (s_in_ready) begin
      $display("ERROR s_in_ready before RUN");
      errors++;
    end

    // RUN opens the input
    fork
      begin
        int run_cycle;
        wait (dut.run);
        run_cycle = core_cycle;
        wait (s_in_ready);
        $display("cluster: s_in_ready rose %0d cycles after RUN was set", core_cycle - run_cycle);
      end
    join_none
    write_ok(8, 16'h0000, 32'h1);
    send_transform(5, BEATS, 1'b1);
    wait_results_out();
    expect_read(8, 16'h0003, 32'h0000_0001);
  endtask

  task automatic test_scan();
    $display("cluster: scan mode holds the clamps and the rail");
    start_cluster();
    scan_mode <= 1'b1;
    write_ok(8, 16'h0000, 32'h2);
    wait_power_state(STATE_RAIL_DOWN, 20000);
    repeat (300) @(posedge core_clk);
    if (!pwr_req || !dut.isolation || dut.rail_request || power_state() != STATE_RAIL_DOWN) begin
      $display("ERROR scan mode: pwr_req %b isolation %b", pwr_req, dut.isolation);
      errors++;
    end

    // Shift a pattern through the engines behind closed isolation
    scan_en <= 1'b1;
    scan_in <= {6'h3F, 32'hA5A5_5A5A};
    repeat (3) @(posedge core_clk);
    if (scan_out[31:0] !== 32'hA5A5_5A5A || scan_out[37:32] !== 6'h0) begin
      $display("ERROR scan_out %h through open clamps", scan_out);
      errors++;
    end

    // Leaving test mode lets the rail drop and closes the clamps
    rail_may_drop = 1'b1;
    scan_mode <= 1'b0;
    wait_power_state(STATE_OFF, 20000);
    repeat (3) @(posedge core_clk);
    if (scan_out !== 38'h0) begin
      $display("ERROR scan_out %h through closed clamps", scan_out);
      errors++;
    end
    scan_en <= 1'b0;
  endtask

  // Real engines: program memory and status through the ring, across a power cycle
  task automatic test_engine();
    logic [31:0] data;
    logic [1:0]  status;
    $display("cluster: ring accesses to the real engines");
    start_cluster();
    write_ok(8, 16'h0000, 32'h0);
    for (int e = 0; e < 8; e++) begin
      write_ok(e, 16'h0003, 32'h0A00_0000 + 32'(e));
      reg_read(e, 16'h0800, data, status);
      if (status != 2'd0 || data[2:0] != POSITIONS[3 * e +: 3]) begin
        $display("ERROR engine %0d status register %h, status %0d", e, data, status);
        errors++;
      end
    end
    for (int e = 0; e < 8; e++) begin
      expect_read(e, 16'h0003, 32'h0A00_0000 + 32'(e));
    end
    reg_write(15, 16'h0011, 32'h0123_4567, status);
    if (status != 2'd0) begin
      $display("ERROR broadcast program write: status %0d", status);
      errors++;
    end
    for (int e = 0; e < 8; e++) begin
      expect_read(e, 16'h0011, 32'h0123_4567);
      write_ok(e, 16'h0402, 32'hFACE_0000 + 32'(e));
      expect_read(e, 16'h0402, 32'hFACE_0000 + 32'(e));
    end

    // Power cycle, then the engines answer again
    rail_may_drop = 1'b1;
    write_ok(8, 16'h0000, 32'h2);
    wait_power_state(STATE_OFF, 20000);
    if ({dut.u_engine_7.core_rst_n, dut.u_engine_6.core_rst_n, dut.u_engine_5.core_rst_n,
         dut.u_engine_4.core_rst_n, dut.u_engine_3.core_rst_n, dut.u_engine_2.core_rst_n,
         dut.u_engine_1.core_rst_n, dut.u_engine_0.core_rst_n} !== 8'h00) begin
      $display("ERROR an engine is out of reset while off");
      errors++;
    end
    reg_read(4, 16'h0800, data, status);
    if (status != 2'd1) begin
      $display("ERROR engine read while off: status %0d", status);
      errors++;
    end
    reg_write(15, 16'h0011, 32'h1, status);
    if (status != 2'd1) begin
      $display("ERROR broadcast while off: status %0d", status);
      errors++;
    end
    rail_may_drop = 1'b0;
    write_ok(8, 16'h0000, 32'h4);
    wait_power_state(STATE_ON, 20000);
    for (int e = 0; e < 8; e++) begin
      reg_read(e, 16'h0800, data, status);
      if (status != 2'd0 || data[2:0] != POSITIONS[3 * e +: 3]) begin
        $display("ERROR engine %0d after power-on: status register %h, status %0d", e, data, status);
        errors++;
      end
    end
  endtask

  // Transform program, twiddles and golden beats for the real engines
  localparam int CASES = 4;
  localparam string CASE_NAMES [CASES] = '{"random_full", "random_quarter", "impulse_tone", "dc_nyquist"};
  localparam int PROGRAM_WORDS = 64;
  localparam int TWIDDLES = 96;
  localparam int PHASE1_TWIDDLES = 32;
  localparam logic [31:0] UNREAD = 32'hDEAD_BEEF;
  localparam logic [15:0] ENGINE_STATUS = 16'h0800;
  localparam logic [15:0] ENGINE_TRANSFORMS = 16'h0804;
  localparam logic [15:0] ENGINE_CONTROL = 16'h0808;

  logic [27:0] program_words [PROGRAM_WORDS];
  logic [31:0] twiddle_slots [8 * 2 * TWIDDLES];
  logic [63:0] case_in [CASES * BEATS];
  logic [63:0] case_out [CASES * BEATS];
  int          cases_sent = 0;

  task automatic read_cases();
    program_words[PROGRAM_WORDS - 1] = UNREAD[27:0];
    twiddle_slots[8 * 2 * TWIDDLES - 1] = UNREAD;
    $readmemh("tests/cases/program.hex", program_words);
    $readmemh("tests/cases/twiddles.hex", twiddle_slots);
    if (program_words[PROGRAM_WORDS - 1] == UNREAD[27:0] || twiddle_slots[8 * 2 * TWIDDLES - 1] == UNREAD) begin
      $display("ERROR program or twiddle file is missing or short");
      errors++;
    end
    for (int c = 0; c < CASES; c++) begin
      case_in[c * BEATS + BEATS - 1] = {2{UNREAD}};
      case_out[c * BEATS + BEATS - 1] = {2{UNREAD}};
      $readmemh($sformatf("tests/cases/transform_%s_in.hex", CASE_NAMES[c]), case_in, c * BEATS,
                c * BEATS + BEATS - 1);
      $readmemh($sformatf("tests/cases/transform_%s_out.hex", CASE_NAMES[c]), case_out, c * BEATS,
                c * BEATS + BEATS - 1);
      if (case_in[c * BEATS + BEATS - 1] == {2{UNREAD}} || case_out[c * BEATS + BEATS - 1] == {2{UNREAD}}) begin
        $display("ERROR case %s is missing or short", CASE_NAMES[c]);
        errors++;
      end
    end
  endtask

  // Queue one golden case, and its result beats unless they will be lost
  task automatic queue_case(input int c, input bit expect_results);
    for (int b = 0; b < BEATS; b++) begin
      source_queue.push_back(case_in[c * BEATS + b]);
      if (expect_results) begin
        expected.push_back(case_out[c * BEATS + b]);
      end
    end
  endtask

  // Queue the next golden case and its result beats
  task automatic send_case();
    queue_case(cases_sent % CASES, 1'b1);
    cases_sent++;
  endtask

  // Posted writes: up to 32 frames in flight, each answer matched by its tag
  bit posted [256];
  int posted_count = 0;

  task automatic collect_posted();
    int i;
    i = 0;
    while (i < ring_received.size()) begin
      logic [7:0] tag;
      tag = ring_received[i][55:48];
      if (posted[tag]) begin
        if (ring_received[i][61:60] != 2'd0) begin
          $display("ERROR posted write with tag %0d: status %0d", tag, ring_received[i][61:60]);
          errors++;
        end
        posted[tag] = 1'b0;
        posted_count--;
        ring_received.delete(i);
      end else begin
        i++;
      end
    end
  endtask

  task automatic post_write(input int station, input logic [15:0] addr, input logic [31:0] data);
    logic [7:0] tag;
    while (posted_count >= 32) begin
      @(posedge ring_clk);
      collect_posted();
    end
    tag = 8'(ring_tag);
    ring_tag++;
    posted[tag] = 1'b1;
    posted_count++;
    ring_queue.push_back({2'd1, 2'd0, 4'(station), tag, addr, data});
  endtask

  task automatic wait_posted();
    int guard;
    guard = 0;
    while ((posted_count != 0) && (guard < 20000)) begin
      @(posedge ring_clk);
      collect_posted();
      guard++;
    end
    if (posted_count != 0) begin
      $display("ERROR %0d posted writes never answered", posted_count);
      errors++;
    end
  endtask

  function automatic logic [15:0] twiddle_address(input int lane, input int n);
    return 16'h0400 + 16'(256 * lane + 128 + n);
  endfunction

  function automatic logic [31:0] twiddle_of(input int e, input int lane, input int n);
    return twiddle_slots[int'(POSITIONS[3 * e +: 3]) * 2 * TWIDDLES + lane * TWIDDLES + n];
  endfunction

  // Load the transform program and twiddles into every engine
  // The program and the phase-1 twiddles are the same everywhere and go out
  // as broadcasts. Each round of phase-2 twiddles runs from station 7 down, so
  // that the stations work on their writes at once.
  task automatic load_engines();
    $display("cluster: loading the program and twiddles at cycle %0d", core_cycle);
    for (int w = 0; w < PROGRAM_WORDS; w++) begin
      post_write(15, 16'(w), {4'h0, program_words[w]});
    end
    for (int lane = 0; lane < 2; lane++) begin
      for (int n = 0; n < PHASE1_TWIDDLES; n++) begin
        post_write(15, twiddle_address(lane, n), twiddle_of(0, lane, n));
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      for (int n = PHASE1_TWIDDLES; n < TWIDDLES; n++) begin
        for (int e = 7; e >= 0; e--) begin
          post_write(e, twiddle_address(lane, n), twiddle_of(e, lane, n));
        end
      end
    end
    wait_posted();
    for (int e = 0; e < 8; e++) begin
      expect_read(e, 16'(PROGRAM_WORDS - 1), {4'h0, program_words[PROGRAM_WORDS - 1]});
      expect_read(e, twiddle_address(1, TWIDDLES - 1), twiddle_of(e, 1, TWIDDLES - 1));
    end
    $display("cluster: engines loaded at cycle %0d", core_cycle);
  endtask

  task automatic write_stop_bits(input bit broadcast, input logic [31:0] value);
    if (broadcast) begin
      write_ok(15, ENGINE_CONTROL, value);
    end else begin
      for (int e = 0; e < 8; e++) begin
        write_ok(e, ENGINE_CONTROL, value);
      end
    end
  endtask

  // Check every engine start against the stop bits
  // An engine whose stop bit is set may start only a transform that another
  // stopped engine has already started. Such a start is a join.
  bit         watch_starts = 1'b0;
  int         starts [8] = '{default: 0};
  int         joins = 0;
  logic [7:0] busy_before;
  logic [7:0] stop_before;

  always @(posedge core_clk) begin
    busy_before <= dut.engine_busy;
    stop_before <= dut.engine_stop;
    if (watch_starts) begin
      for (int e = 0; e < 8; e++) begin
        if (dut.engine_busy[e] && !busy_before[e]) begin
          if (stop_before[e]) begin
            bit led;
            led = 1'b0;
            for (int other = 0; other < 8; other++) begin
              led = led || (other != e && stop_before[other] && starts[other] == starts[e] + 1);
            end
            if (!led) begin
              $display("ERROR engine %0d started transform %0d with its stop bit set and no stopped engine ahead",
                       e, starts[e]);
              errors++;
            end
            joins++;
          end
          starts[e]++;
        end
      end
    end
  end

  // Real engines: stop bits set while transforms stream must leave every engine idle
  // Each round sets every CONTROL stop bit, by one broadcast or by eight writes
  // from engine 0 up, at a random point 500 to 3,500 cycles into the stream,
  // and reads STATUS of every engine every 200 cycles. An engine that started a
  // transform before its bit took effect, and every engine that joins it, must
  // finish that transform within one period of the specification's 1,650-cycle
  // limit. A poll interval and a round of eight reads add less than one more
  // period, so every engine must read idle within two periods of the last stop
  // write.
  localparam int STOP_ROUNDS = 8;
  localparam int PERIOD_LIMIT = 1650;
  localparam int POLL_CYCLES = 200;
  localparam int IDLE_LIMIT = 2 * PERIOD_LIMIT;
  localparam int HANG_CYCLES = 20000;

  task automatic test_stop();
    logic [31:0] words [8];
    logic [31:0] data;
    logic [1:0]  status;
    bit          broadcast;
    bit          idle;
    int          offset;
    int          stopped;
    int          polled;
    int          round_cycles;
    int          round_joins;

    $display("cluster: stop bits set while transforms stream");
    read_cases();
    if (errors != 0) begin
      return;
    end
    power_up();
    watch_starts = 1'b1;
    load_engines();
    send_case();
    send_case();
    write_ok(8, 16'h0000, 32'h1);
    $display("cluster: RUN set at cycle %0d", core_cycle);

    for (int round = 0; round < STOP_ROUNDS; round++) begin
      broadcast = (round % 2 == 0);
      offset = $urandom_range(3500, 500);
      while (source_queue.size() < 3 * BEATS) begin
        send_case();
      end
      repeat (offset) @(posedge core_clk);
      $display("cluster: round %0d, stop bits by %0s at cycle %0d, %0d cycles into the stream, %0d beats taken",
               round, broadcast ? "one broadcast" : "eight writes", core_cycle, offset, beats_taken);
      round_joins = joins;
      write_stop_bits(broadcast, 32'h1);
      stopped = core_cycle;

      // Poll until every engine reads idle
      idle = 1'b0;
      while (!idle && (core_cycle - stopped < HANG_CYCLES)) begin
        repeat (POLL_CYCLES) @(posedge core_clk);
        polled = core_cycle;
        idle = 1'b1;
        for (int e = 0; e < 8; e++) begin
          reg_read(e, ENGINE_STATUS, words[e], status);
          if (status != 2'd0) begin
            $display("ERROR engine %0d STATUS read: status %0d", e, status);
            errors++;
          end
          idle = idle && !words[e][4];
        end
        round_cycles = core_cycle - polled;
      end
      if (!idle) begin
        $display("ERROR round %0d: engines still busy %0d cycles after the stop bits, STATUS %h %h %h %h %h %h %h %h",
                 round, core_cycle - stopped, words[0], words[1], words[2], words[3], words[4], words[5],
                 words[6], words[7]);
        errors++;
        return;
      end
      $display("cluster: every engine idle at the poll %0d cycles after the stop bits, %0d joined (a poll round %0d cycles)",
               polled - stopped, joins - round_joins, round_cycles);
      if (polled - stopped > IDLE_LIMIT) begin
        $display("ERROR round %0d: engines idle only after %0d cycles, limit %0d", round, polled - stopped,
                 IDLE_LIMIT);
        errors++;
      end
      if (POLL_CYCLES + round_cycles > PERIOD_LIMIT) begin
        $display("ERROR a poll interval and round take %0d cycles, more than the period that the limit allows",
                 POLL_CYCLES + round_cycles);
        errors++;
      end

      // Clear the bits with nothing loaded, and stream on
      write_stop_bits(broadcast, 32'h0);
    end

    // Check every result, and that every engine started and counted each transform once
    wait_results_out();
    $display("cluster: %0d transforms out at cycle %0d, %0d starts were joins", cases_sent, core_cycle, joins);
    for (int e = 0; e < 8; e++) begin
      reg_read(e, ENGINE_TRANSFORMS, data, status);
      if (status != 2'd0 || data != 32'(cases_sent) || starts[e] != cases_sent) begin
        $display("ERROR engine %0d TRANSFORMS %0d, status %0d, %0d starts, expected %0d", e, data, status, starts[e],
                 cases_sent);
        errors++;
      end
    end
  endtask

  // Real engines: power-offs whose drain RUN 0 ends, with bank reads in flight
  localparam int STATE_DRAIN = 6;
  localparam int RANDOM_FULL = 0;
  localparam int DRAIN_WAITS [7] = '{0, 40, 333, 790, 1234, 1650, 2000};

  task automatic poll_power_state(input int state, input int limit);
    logic [31:0] data;
    logic [1:0]  status;
    int          polls;
    polls = 0;
    reg_read(8, 16'h0001, data, status);
    while ((data[3:0] != 4'(state)) && (polls < limit)) begin
      reg_read(8, 16'h0001, data, status);
      polls++;
    end
    if (data[3:0] != 4'(state)) begin
      $display("ERROR STATUS %h, expected power state %0d", data, state);
      errors++;
    end
  endtask

  // Count the bank reads whose answers are due after the clamps close
  logic [7:0] reads_pending;
  int         reads_cut = 0;
  logic       isolation_before = 1'b1;

  for (genvar b = 0; b < 8; b++) begin : g_bank_reads
    assign reads_pending[b] = dut.u_crossbar.g_bank[b].u_port.read_stage1
                            || dut.u_crossbar.g_bank[b].u_port.read_stage2
                            || (dut.smb_req_valid[b] && !dut.smb_req_write[b]);
  end

  always @(posedge core_clk) begin
    if (dut.isolation && !isolation_before) begin
      reads_cut <= $countones(reads_pending);
    end
    isolation_before <= dut.isolation;
  end

  task automatic test_drain_cut();
    int          cut_total;
    int          beats_start;
    int          beats_before;
    int          delivered;
    logic [31:0] data;
    logic [1:0]  status;

    $display("cluster: power-offs whose drain RUN 0 ends, then one exact transform");
    read_cases();
    if (errors != 0) begin
      return;
    end
    power_up();
    rail_may_drop = 1'b1;
    cut_total = 0;

    foreach (DRAIN_WAITS[i]) begin
      load_engines();
      write_ok(8, 16'h0000, 32'h1);

      // Offer three transforms against a stalled output
      sink_percent = 0;
      beats_start = beats_taken;
      for (int t = 0; t < 3; t++) begin
        queue_case(RANDOM_FULL, 1'b1);
      end
      for (int cycle = 0; (beats_taken < beats_start + BEATS + 300) && (cycle < 20000); cycle++) begin
        @(posedge core_clk);
      end
      write_ok(8, 16'h0000, 32'h3);
      for (int cycle = 0; (beats_taken < beats_start + 2 * BEATS) && (cycle < 20000); cycle++) begin
        @(posedge core_clk);
      end
      repeat (20) @(posedge core_clk);
      if (power_state() != STATE_DRAIN || s_in_ready || beats_taken != beats_start + 2 * BEATS) begin
        $display("ERROR power-off %0d: state %0d, s_in_ready %b, %0d beats taken", i, power_state(),
                 s_in_ready, beats_taken - beats_start);
        errors++;
      end

      // Release the output and clear RUN after the wait
      repeat (DRAIN_WAITS[i]) @(posedge core_clk);
      reads_cut = -1;
      beats_before = beats_out;
      sink_percent = 100;
      write_ok(8, 16'h0000, 32'h0);
      poll_power_state(STATE_OFF, 200);
      reg_read(8, 16'h0002, data, status);
      $display("cluster: power-off %0d after %0d cycles in DRAIN: %0d bank reads cut, %0d beats out, ERRORS %h",
               i, DRAIN_WAITS[i], reads_cut, beats_out - beats_before, data);
      if (status != 2'd0 || data != 32'h0) begin
        $display("ERROR power-off %0d after %0d cycles in DRAIN: ERRORS %h, status %0d", i, DRAIN_WAITS[i], data,
                 status);
        errors++;
        write_ok(8, 16'h0002, 32'h0000_0700);
      end
      cut_total += (reads_cut > 0) ? reads_cut : 0;

      // Forget the lost transforms and power on
      source_queue.delete();
      expected.delete();
      write_ok(8, 16'h0000, 32'h4);
      poll_power_state(STATE_ON, 200);
    end
    if (cut_total == 0) begin
      $display("ERROR no power-off cut a bank read in flight");
      errors++;
    end

    // Check one transform after the last power-on
    load_engines();
    reg_read(8, 16'h0003, data, status);
    delivered = int'(data[15:0]);
    write_ok(8, 16'h0000, 32'h1);
    queue_case(RANDOM_FULL, 1'b1);
    wait_results_out();
    repeat (20) @(posedge core_clk);
    expect_read(8, 16'h0003, {16'h0, 16'(delivered + 1)});
    expect_read(8, 16'h0002, 32'h0);
    $display("cluster: %0d result beats after the power-offs checked", BEATS);

    // Drop one bank 2 answer while the engines are on
    // Engine 1 holds chain position 2, and with it bank 2.
    sink_percent = 0;
    queue_case(RANDOM_FULL, 1'b0);
    do begin
      @(posedge core_clk);
      #0.1;
    end while (dut.u_crossbar.g_bank[2].u_port.read_stage2 !== 1'b1);
    force dut.u_engine_1.smb_rsp_valid = 1'b0;
    @(posedge core_clk);
    #0.1;
    release dut.u_engine_1.smb_rsp_valid;
    reg_read(8, 16'h0002, data, status);
    $display("cluster: ERRORS %h after bank 2 dropped a read answer with the engines on", data);
    if (status != 2'd0 || data != 32'h0000_0200) begin
      $display("ERROR dropped bank answer: ERRORS %h, status %0d, expected BANK_RESPONSE alone", data, status);
      errors++;
    end
  endtask

  initial begin
    s_in_valid = 1'b0;
    s_in_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "stream";
    end
    case (test_name)
      "stream": test_stream();
      "ring": test_ring();
      "power": test_power();
      "abort": test_abort();
      "ring_reset": test_ring_reset();
      "core_reset": test_core_reset();
      "scan": test_scan();
      "engine": test_engine();
      "stop": test_stop();
      "drain_cut": test_drain_cut();
      default: begin
        $display("ERROR unknown test %s", test_name);
        errors++;
      end
    endcase
    repeat (10) @(posedge core_clk);
    if (errors == 0) begin
      $display("gorai_cluster_tb %s PASS", test_name);
    end else begin
      $display("gorai_cluster_tb %s FAIL: %0d errors", test_name, errors);
      $fatal(1, "test failed");
    end
    $finish;
  end

endmodule
