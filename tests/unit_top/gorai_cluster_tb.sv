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

  // Bring the cluster up to ON with RUN set
  task automatic start_cluster();
    core_rst_n <= 1'b0;
    ring_rst_n <= 1'b0;
    repeat (5) @(posedge ring_clk);
    core_rst_n <= 1'b1;
    ring_rst_n <= 1'b1;
    wait_power_state(STATE_ON, 5000);
    repeat (5) @(posedge ring_clk);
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

  // Real engines: program, twiddles and one golden transform
  localparam int PROGRAM_WORDS = 64;
  localparam int TWIDDLES = 96;
  localparam int PHASE1_TWIDDLES = 32;
  localparam int TWIDDLE_SLOT = 128;
  localparam logic [15:0] LANE_SLOT_BASE [2] = '{16'h0400, 16'h0500};
  localparam int STATE_DRAIN = 6;

  logic [27:0] program_words [PROGRAM_WORDS];
  logic [31:0] twiddle_slots [8 * 2 * TWIDDLES];
  logic [63:0] case_in [BEATS];
  logic [63:0] case_out [BEATS];

  task automatic read_engine_files();
    program_words[PROGRAM_WORDS - 1] = 'x;
    twiddle_slots[8 * 2 * TWIDDLES - 1] = 'x;
    case_in[BEATS - 1] = 'x;
    case_out[BEATS - 1] = 'x;
    $readmemh("tests/cases/program.hex", program_words);
    $readmemh("tests/cases/twiddles.hex", twiddle_slots);
    $readmemh("tests/cases/transform_random_full_in.hex", case_in);
    $readmemh("tests/cases/transform_random_full_out.hex", case_out);
    if ($isunknown(program_words[PROGRAM_WORDS - 1]) || $isunknown(twiddle_slots[8 * 2 * TWIDDLES - 1])
        || $isunknown(case_in[BEATS - 1]) || $isunknown(case_out[BEATS - 1])) begin
      $display("ERROR a program, twiddle or transform file is missing or short");
      errors++;
    end
  endtask

  function automatic logic [31:0] twiddle(input int position, input int lane, input int slot);
    return twiddle_slots[position * 2 * TWIDDLES + lane * TWIDDLES + slot];
  endfunction

  // Queue a ring write without waiting for its answer
  int writes_posted = 0;

  task automatic post_write(input int station, input logic [15:0] addr, input logic [31:0] data);
    ring_queue.push_back({2'd1, 2'd0, 4'(station), 8'(ring_tag), addr, data});
    ring_tag++;
    writes_posted++;
  endtask

  // Load the program and twiddles into every engine, then read some back
  task automatic load_engines();
    int guard;
    ring_received.delete();
    writes_posted = 0;
    for (int w = 0; w < PROGRAM_WORDS; w++) begin
      post_write(15, 16'(w), {4'h0, program_words[w]});
    end
    for (int lane = 0; lane < 2; lane++) begin
      for (int n = 0; n < PHASE1_TWIDDLES; n++) begin
        post_write(15, LANE_SLOT_BASE[lane] + 16'(TWIDDLE_SLOT + n), twiddle(0, lane, n));
      end
    end

    // Send each round from station 7 down, so all stations work at once
    for (int n = PHASE1_TWIDDLES; n < TWIDDLES; n++) begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int e = 7; e >= 0; e--) begin
          post_write(e, LANE_SLOT_BASE[lane] + 16'(TWIDDLE_SLOT + n),
                     twiddle(int'(POSITIONS[3 * e +: 3]), lane, n));
        end
      end
    end
    guard = 0;
    while ((ring_received.size() < writes_posted) && (guard < 100000)) begin
      @(posedge ring_clk);
      guard++;
    end
    if (ring_received.size() != writes_posted) begin
      $display("ERROR %0d of %0d load writes answered", ring_received.size(), writes_posted);
      errors++;
    end
    while (ring_received.size() != 0) begin
      logic [63:0] answer;
      answer = ring_received.pop_front();
      if (answer[63:62] != 2'd2 || answer[61:60] != 2'd0) begin
        $display("ERROR load write answered %h", answer);
        errors++;
      end
    end
    for (int e = 0; e < 8; e++) begin
      expect_read(e, 16'h0002, {4'h0, program_words[2]});
      expect_read(e, LANE_SLOT_BASE[1] + 16'(TWIDDLE_SLOT + TWIDDLES - 1),
                  twiddle(int'(POSITIONS[3 * e +: 3]), 1, TWIDDLES - 1));
    end
  endtask

  // Queue the golden transform, with or without its results
  task automatic send_case(input bit expect_results);
    for (int b = 0; b < BEATS; b++) begin
      source_queue.push_back(case_in[b]);
      if (expect_results) begin
        expected.push_back(case_out[b]);
      end
    end
  endtask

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

  // Bank reads whose answers are due after the clamps close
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

  // Power-offs whose drain RUN 0 ends, with the engines reading the banks
  task automatic test_drain_cut();
    int          waits [7] = '{0, 40, 333, 790, 1234, 1650, 2000};
    int          cut_total;
    int          beats_start;
    int          beats_before;
    int          delivered;
    logic [31:0] data;
    logic [1:0]  status;
    $display("cluster: power-offs whose drain RUN 0 ends, then one exact transform");
    read_engine_files();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (5) @(posedge ring_clk);
    #1.3;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_power_state(STATE_ON, 5000);
    rail_may_drop = 1'b1;
    cut_total = 0;

    foreach (waits[i]) begin
      load_engines();
      write_ok(8, 16'h0000, 32'h1);

      // Three transforms against a stalled output
      sink_percent = 0;
      beats_start = beats_taken;
      for (int t = 0; t < 3; t++) begin
        send_case(1'b1);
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
      repeat (waits[i]) @(posedge core_clk);
      reads_cut = -1;
      beats_before = beats_out;
      sink_percent = 100;
      write_ok(8, 16'h0000, 32'h0);
      poll_power_state(STATE_OFF, 200);
      reg_read(8, 16'h0002, data, status);
      $display("cluster: power-off %0d after %0d cycles in DRAIN: %0d bank reads cut, %0d beats out, ERRORS %h",
               i, waits[i], reads_cut, beats_out - beats_before, data);
      if (status != 2'd0 || data != 32'h0) begin
        $display("ERROR power-off %0d after %0d cycles in DRAIN: ERRORS %h, status %0d", i, waits[i], data, status);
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

    // One transform after the last power-on must be exact
    load_engines();
    reg_read(8, 16'h0003, data, status);
    delivered = int'(data[15:0]);
    write_ok(8, 16'h0000, 32'h1);
    send_case(1'b1);
    wait_results_out();
    repeat (20) @(posedge core_clk);
    expect_read(8, 16'h0003, {16'h0, 16'(delivered + 1)});
    expect_read(8, 16'h0002, 32'h0);
    $display("cluster: %0d result beats after the power-offs checked", BEATS);

    // A bank that drops a read answer while the engines are on still sets BANK_RESPONSE
    sink_percent = 0;
    send_case(1'b0);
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
