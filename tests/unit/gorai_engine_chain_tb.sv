// Stage-chain port unit test
module gorai_engine_chain_tb;

  localparam int POSITIONS = 8;
  localparam int TRANSFORMS = 3;
  localparam int ROWS = 24;
  localparam int GROUPS = 40;
  localparam int SHORT_ROW = 4;
  localparam int RATE_ROWS = 32;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Stop a hung run
  initial begin
    repeat (40000) @(posedge clk);
    $display("gorai_engine_chain_tb FAIL: watchdog");
    $fatal(1, "watchdog expired");
  end

  // Count cycles
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Set back-pressure per phase
  logic full_rate = 1'b1;
  int   take_percent = 100;
  int   result_percent = 0;
  int   sink_percent = 100;
  int   source_percent = 100;

  // Connect the links, link k feeding position k
  logic        link_valid [POSITIONS+1];
  logic [63:0] link_data [POSITIONS+1];
  logic        link_result [POSITIONS+1];
  logic        link_last [POSITIONS+1];
  logic        link_ready [POSITIONS+1];

  // Declare the engine side of each unit
  logic        take_valid [POSITIONS];
  logic [63:0] take_data [POSITIONS];
  logic        take_last [POSITIONS];
  logic        take_ready [POSITIONS];
  logic        result_valid [POSITIONS];
  logic [63:0] result_data [POSITIONS];
  logic        result_last [POSITIONS];
  logic        result_ready [POSITIONS];

  for (genvar p = 0; p < POSITIONS; p++) begin : g_unit
    gorai_engine_chain dut (
      .clk             (clk),
      .rst_n           (rst_n),
      .position        (3'(p)),
      .fifo_in_valid   (link_valid[p]),
      .fifo_in_data    (link_data[p]),
      .fifo_in_result  (link_result[p]),
      .fifo_in_last    (link_last[p]),
      .fifo_in_ready   (link_ready[p]),
      .fifo_out_valid  (link_valid[p+1]),
      .fifo_out_data   (link_data[p+1]),
      .fifo_out_result (link_result[p+1]),
      .fifo_out_last   (link_last[p+1]),
      .fifo_out_ready  (link_ready[p+1]),
      .take_valid      (take_valid[p]),
      .take_data       (take_data[p]),
      .take_last       (take_last[p]),
      .take_ready      (take_ready[p]),
      .result_valid    (result_valid[p]),
      .result_data     (result_data[p]),
      .result_last     (result_last[p]),
      .result_ready    (result_ready[p])
    );
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("gorai_engine_chain_tb error at cycle %0d: %s", cycle, message);
    if (errors >= 10) begin
      $display("gorai_engine_chain_tb FAIL");
      $fatal(1, "too many errors");
    end
  endtask

  function automatic logic chance(input int percent);
    return ($urandom_range(99) < percent);
  endfunction

  // Build the input stream and expected traffic
  // Input word: 0 in bits 63:56, transform, row, word index, serial.
  // Result beat: 8'h80 + position, transform, group, random payload.
  logic [64:0] source_words [$];
  logic [64:0] expected_takes [POSITIONS][$];
  logic [64:0] own_beats [POSITIONS][$];
  logic [64:0] expected_east [$];
  int          serial = 0;

  task automatic add_row(input int transform, input int row, input int length, input logic last);
    logic [64:0] word;
    for (int w = 0; w < length; w++) begin
      word[64] = last && (w == length - 1);
      word[63:0] = {8'h00, 8'(transform), 16'(row), 8'(w), 24'(serial)};
      serial++;
      source_words.push_back(word);
      expected_takes[w].push_back(word);
    end
  endtask

  task automatic add_results(input int transform);
    logic [64:0] beat;
    for (int g = 0; g < GROUPS; g++) begin
      for (int p = 0; p < POSITIONS; p++) begin
        beat[64] = (g == GROUPS - 1);
        beat[63:0] = {8'(8'h80 + p), 8'(transform), 16'(g), 32'($urandom)};
        own_beats[p].push_back(beat);
        beat[64] = (g == GROUPS - 1) && (p == POSITIONS - 1);
        expected_east.push_back(beat);
      end
    end
  endtask

  // West source: its valid is a flop, and a beat transfers in a cycle where
  // valid and its registered copy of ready are both 1
  logic source_ready_seen = 1'b0;
  int   source_sent = 0;
  int   first_send_cycle = -1;

  always @(posedge clk) begin
    if (!rst_n) begin
      link_valid[0] <= 1'b0;
      source_ready_seen <= 1'b0;
    end else begin
      source_ready_seen <= link_ready[0];
      if (link_valid[0] && source_ready_seen) begin
        void'(source_words.pop_front());
        source_sent++;
        if (first_send_cycle < 0) begin
          first_send_cycle = cycle;
        end
      end
      if (!link_valid[0] || source_ready_seen) begin
        if (source_words.size() > 0 && chance(source_percent)) begin
          link_valid[0] <= 1'b1;
          {link_last[0], link_data[0]} <= source_words[0];
        end else begin
          link_valid[0] <= 1'b0;
        end
      end
    end
  end

  assign link_result[0] = 1'b0;

  // East sink: ready is a flop, a beat transfers when valid meets the ready
  // of the cycle before
  logic sink_ready_before = 1'b0;
  int   east_seen = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      link_ready[POSITIONS] <= 1'b0;
      sink_ready_before <= 1'b0;
    end else begin
      sink_ready_before <= link_ready[POSITIONS];
      link_ready[POSITIONS] <= chance(sink_percent);
      if (link_valid[POSITIONS] && sink_ready_before) begin
        if (!link_result[POSITIONS]) begin
          fail($sformatf("input word %h left the east end", link_data[POSITIONS]));
        end else if (expected_east.size() == 0) begin
          fail($sformatf("extra result beat %h", link_data[POSITIONS]));
        end else begin
          if ({link_last[POSITIONS], link_data[POSITIONS]} !== expected_east[0]) begin
            fail($sformatf("east beat %b %h, expected %b %h", link_last[POSITIONS],
                           link_data[POSITIONS], expected_east[0][64], expected_east[0][63:0]));
          end
          void'(expected_east.pop_front());
        end
        east_seen++;
      end
    end
  end

  // Model the engines
  int last_take_cycle = 0;
  int taken [POSITIONS];

  for (genvar p = 0; p < POSITIONS; p++) begin : g_engine
    always @(posedge clk) begin
      if (!rst_n) begin
        take_ready[p] <= 1'b0;
        result_valid[p] <= 1'b0;
        taken[p] = 0;
      end else begin
        take_ready[p] <= chance(take_percent);
        if (take_valid[p] && take_ready[p]) begin
          if (expected_takes[p].size() == 0) begin
            fail($sformatf("position %0d took extra word %h", p, take_data[p]));
          end else begin
            if ({take_last[p], take_data[p]} !== expected_takes[p][0]) begin
              fail($sformatf("position %0d took %b %h, expected %b %h", p, take_last[p], take_data[p],
                             expected_takes[p][0][64], expected_takes[p][0][63:0]));
            end
            void'(expected_takes[p].pop_front());
          end
          taken[p]++;
          last_take_cycle = cycle;
        end
        if (result_valid[p] && result_ready[p]) begin
          void'(own_beats[p].pop_front());
        end
        if (!result_valid[p] || result_ready[p]) begin
          if (own_beats[p].size() > 0 && chance(result_percent)) begin
            result_valid[p] <= 1'b1;
            {result_last[p], result_data[p]} <= own_beats[p][0];
          end else begin
            result_valid[p] <= 1'b0;
          end
        end
      end
    end
  end

  // Check that every queue drained
  task automatic check_drained(input string phase);
    if (source_words.size() != 0) begin
      fail($sformatf("%s: %0d input words not sent", phase, source_words.size()));
    end
    for (int p = 0; p < POSITIONS; p++) begin
      if (expected_takes[p].size() != 0) begin
        fail($sformatf("%s: position %0d missed %0d words", phase, p, expected_takes[p].size()));
      end
      if (own_beats[p].size() != 0) begin
        fail($sformatf("%s: position %0d kept %0d beats", phase, p, own_beats[p].size()));
      end
    end
    if (expected_east.size() != 0) begin
      fail($sformatf("%s: %0d result beats missing at the east end", phase, expected_east.size()));
    end
  endtask

  task automatic wait_drained(input int limit);
    int waited = 0;
    while (waited < limit && (source_words.size() != 0 || expected_east.size() != 0
                              || expected_takes[POSITIONS-1].size() != 0)) begin
      @(posedge clk);
      waited++;
    end
    repeat (20) @(posedge clk);
  endtask

  int span;

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // Pass input words at full rate
    for (int row = 0; row < RATE_ROWS; row++) begin
      add_row(0, row, POSITIONS, row == RATE_ROWS - 1);
    end
    wait_drained(2000);
    check_drained("full rate");
    span = last_take_cycle - first_send_cycle + 1;
    $display("gorai_engine_chain_tb: %0d input words through eight units in %0d cycles",
             POSITIONS * RATE_ROWS, span);
    if (span > POSITIONS * RATE_ROWS + 40) begin
      fail($sformatf("full-rate stream took %0d cycles", span));
    end

    // Mix input words and result beats under random back-pressure
    take_percent = 70;
    result_percent = 40;
    sink_percent = 50;
    source_percent = 80;
    for (int transform = 0; transform < TRANSFORMS; transform++) begin
      for (int row = 0; row < ROWS - 1; row++) begin
        add_row(transform + 1, row, POSITIONS, 1'b0);
      end
      if (transform == 1) begin
        add_row(transform + 1, ROWS - 1, SHORT_ROW, 1'b1);
      end else begin
        add_row(transform + 1, ROWS - 1, POSITIONS, 1'b1);
      end
      add_results(transform);
    end
    wait_drained(30000);
    check_drained("random back-pressure");
    $display("gorai_engine_chain_tb: %0d result beats in group order at the east end", east_seen);
    for (int p = 0; p < POSITIONS; p++) begin
      $display("gorai_engine_chain_tb: position %0d took %0d input words", p, taken[p]);
    end

    // Hold the east end, then release it
    sink_percent = 0;
    result_percent = 100;
    add_results(TRANSFORMS);
    repeat (200) @(posedge clk);
    if (expected_east.size() != POSITIONS * GROUPS) begin
      fail("beats left the east end while it was not ready");
    end
    sink_percent = 100;
    wait_drained(5000);
    check_drained("east stall");
    $display("gorai_engine_chain_tb: east stall held and released %0d beats", POSITIONS * GROUPS);

    if (errors == 0) begin
      $display("gorai_engine_chain_tb PASS");
      $finish;
    end else begin
      $display("gorai_engine_chain_tb FAIL");
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule
