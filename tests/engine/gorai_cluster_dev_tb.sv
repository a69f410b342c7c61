// Engine cluster development testbench
module gorai_cluster_dev_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ENGINES = 8;
  localparam int BEATS = 1024;
  localparam int CASES = 4;
  localparam string CASE_NAMES [CASES] = '{"random_full", "random_quarter", "impulse_tone", "dc_nyquist"};
  localparam int TWIDDLES = 96;
  localparam int HAZARD_SLOTS = 32;
  localparam int HAZARD_OPERATIONS = 81;

  // Clock, reset and watchdog
  logic core_clk;
  logic core_rst_n;
  longint unsigned cycle;
  longint unsigned watchdog_cycles;

  initial begin
    core_clk = 1'b0;
    forever #0.588 core_clk = ~core_clk;
  end

  initial begin
    cycle = 0;
    watchdog_cycles = 100000;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      $display("DEV FAIL watchdog at cycle %0d", cycle);
      $fatal(1);
    end
  end

  // Engines, indexed by chain position
  logic [ENGINES-1:0]       ctl_busy;
  logic [ENGINES-1:0]       ctl_drained;
  logic [ENGINES-1:0]       ctl_error;
  logic [ENGINES-1:0]       ctl_stop;
  logic                     run;
  logic                     ctl_run;
  logic [ENGINES-1:0]       ctl_join;
  logic                     ctl_drained_all;
  logic [ENGINES-1:0]       cfg_req_valid;
  logic [ENGINES-1:0]       cfg_req_write;
  logic [11:0]              cfg_req_addr [ENGINES];
  logic [31:0]              cfg_req_wdata [ENGINES];
  logic [ENGINES-1:0]       cfg_rsp_valid;
  logic [31:0]              cfg_rsp_rdata [ENGINES];
  logic [ENGINES-1:0]       smm_req_valid;
  logic [ENGINES-1:0]       smm_req_write;
  logic [ENGINES-1:0]       smm_req_exchange;
  logic [ENGINES-1:0][2:0]  smm_req_bank;
  logic [ENGINES-1:0][7:0]  smm_req_addr;
  logic [ENGINES-1:0][63:0] smm_req_wdata;
  logic [ENGINES-1:0]       smm_req_credit;
  logic [ENGINES-1:0]       engine_req_valid;
  logic [ENGINES-1:0]       engine_req_write;
  logic [ENGINES-1:0]       engine_req_exchange;
  logic [ENGINES-1:0][2:0]  engine_req_bank;
  logic [ENGINES-1:0][7:0]  engine_req_addr;
  logic [ENGINES-1:0][63:0] engine_req_wdata;
  logic [ENGINES-1:0]       smm_rsp_valid;
  logic [ENGINES-1:0][63:0] smm_rsp_rdata;
  logic [ENGINES-1:0]       smb_req_valid;
  logic [ENGINES-1:0]       smb_req_write;
  logic [ENGINES-1:0]       smb_req_exchange;
  logic [ENGINES-1:0][7:0]  smb_req_addr;
  logic [ENGINES-1:0][63:0] smb_req_wdata;
  logic [ENGINES-1:0]       smb_rsp_valid;
  logic [ENGINES-1:0][63:0] smb_rsp_rdata;
  logic                     response_error;

  // Chain: stage FIFO k feeds position k, FIFO 8 takes the results
  logic        link_valid [ENGINES+1];
  logic [63:0] link_data [ENGINES+1];
  logic        link_result [ENGINES+1];
  logic        link_last [ENGINES+1];
  logic        link_ready [ENGINES+1];
  logic        stage_valid [ENGINES+1];
  logic [63:0] stage_data [ENGINES+1];
  logic        stage_result [ENGINES+1];
  logic        stage_last [ENGINES+1];
  logic        stage_ready [ENGINES+1];

  for (genvar p = 0; p < ENGINES; p++) begin : g_engine
    gorai_engine u_engine (
      .core_clk         (core_clk),
      .core_rst_n       (core_rst_n),
      .ctl_position     (3'(p)),
      .ctl_run          (ctl_run),
      .ctl_join         (ctl_join[p]),
      .ctl_drained_all  (ctl_drained_all),
      .ctl_busy         (ctl_busy[p]),
      .ctl_drained      (ctl_drained[p]),
      .ctl_error        (ctl_error[p]),
      .ctl_stop         (ctl_stop[p]),
      .cfg_req_valid    (cfg_req_valid[p]),
      .cfg_req_write    (cfg_req_write[p]),
      .cfg_req_addr     (cfg_req_addr[p]),
      .cfg_req_wdata    (cfg_req_wdata[p]),
      .cfg_rsp_valid    (cfg_rsp_valid[p]),
      .cfg_rsp_rdata    (cfg_rsp_rdata[p]),
      .smm_req_valid    (engine_req_valid[p]),
      .smm_req_write    (engine_req_write[p]),
      .smm_req_exchange (engine_req_exchange[p]),
      .smm_req_bank     (engine_req_bank[p]),
      .smm_req_addr     (engine_req_addr[p]),
      .smm_req_wdata    (engine_req_wdata[p]),
      .smm_req_credit   (smm_req_credit[p]),
      .smm_rsp_valid    (smm_rsp_valid[p]),
      .smm_rsp_rdata    (smm_rsp_rdata[p]),
      .smb_req_valid    (smb_req_valid[p]),
      .smb_req_write    (smb_req_write[p]),
      .smb_req_exchange (smb_req_exchange[p]),
      .smb_req_addr     (smb_req_addr[p]),
      .smb_req_wdata    (smb_req_wdata[p]),
      .smb_rsp_valid    (smb_rsp_valid[p]),
      .smb_rsp_rdata    (smb_rsp_rdata[p]),
      .fifo_in_valid    (stage_valid[p]),
      .fifo_in_data     (stage_data[p]),
      .fifo_in_result   (stage_result[p]),
      .fifo_in_last     (stage_last[p]),
      .fifo_in_ready    (stage_ready[p]),
      .fifo_out_valid   (link_valid[p+1]),
      .fifo_out_data    (link_data[p+1]),
      .fifo_out_result  (link_result[p+1]),
      .fifo_out_last    (link_last[p+1]),
      .fifo_out_ready   (link_ready[p+1]),
      .scan_en          (1'b0),
      .scan_in          (4'd0),
      .scan_out         ()
    );
  end

  for (genvar k = 0; k <= ENGINES; k++) begin : g_stage
    gorai_stage_fifo u_stage_fifo (
      .clk        (core_clk),
      .rst_n      (core_rst_n),
      .in_valid   (link_valid[k]),
      .in_data    (link_data[k]),
      .in_result  (link_result[k]),
      .in_last    (link_last[k]),
      .in_ready   (link_ready[k]),
      .out_valid  (stage_valid[k]),
      .out_data   (stage_data[k]),
      .out_result (stage_result[k]),
      .out_last   (stage_last[k]),
      .out_ready  (stage_ready[k])
    );
  end

  // Pass the requests on, except those of one master chosen to lose arbitration
  // That master's requests wait in order in a bench queue. Its first exchange
  // write into bank 0 of each transform is held there for hold_cycles, and
  // every later request of the master waits behind it, as behind a bank that
  // keeps granting others.
  typedef struct packed {
    logic        write;
    logic        exchange;
    logic [2:0]  bank;
    logic [7:0]  addr;
    logic [63:0] wdata;
  } request_t;

  int       delay_position;
  int       hold_cycles;
  request_t delay_queue [$];
  request_t delayed_request;
  logic     delayed_valid;
  int       hold_left;
  logic     held_this_transform;
  int       delayed_bank0_writes;
  int       holds;

  function automatic logic to_bank0_exchange(input request_t request);
    return request.write && request.exchange && request.bank == 3'd0;
  endfunction

  initial begin
    delay_position = -1;
    hold_cycles = 0;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      delay_queue.delete();
      delayed_valid <= 1'b0;
      hold_left = 0;
      held_this_transform = 1'b0;
      delayed_bank0_writes = 0;
      holds = 0;
    end else if (delay_position >= 0) begin
      if (engine_req_valid[delay_position]) begin
        delay_queue.push_back({engine_req_write[delay_position], engine_req_exchange[delay_position],
                               engine_req_bank[delay_position], engine_req_addr[delay_position],
                               engine_req_wdata[delay_position]});
      end
      delayed_valid <= 1'b0;
      if (delay_queue.size() != 0) begin
        if (to_bank0_exchange(delay_queue[0]) && !held_this_transform) begin
          hold_left = hold_cycles;
          held_this_transform = 1'b1;
          holds = holds + 1;
          $display("%0d: holding position %0d's first exchange write to bank 0 for %0d cycles", cycle,
                   delay_position, hold_cycles);
        end
        if (hold_left > 0) begin
          hold_left = hold_left - 1;
        end else begin
          if (to_bank0_exchange(delay_queue[0])) begin
            delayed_bank0_writes = delayed_bank0_writes + 1;
            if (delayed_bank0_writes == 16) begin
              delayed_bank0_writes = 0;
              held_this_transform = 1'b0;
            end
          end
          delayed_request <= delay_queue.pop_front();
          delayed_valid <= 1'b1;
        end
      end
    end
  end

  for (genvar p = 0; p < ENGINES; p++) begin : g_master
    assign smm_req_valid[p] = (p == delay_position) ? delayed_valid : engine_req_valid[p];
    assign smm_req_write[p] = (p == delay_position) ? delayed_request.write : engine_req_write[p];
    assign smm_req_exchange[p] = (p == delay_position) ? delayed_request.exchange : engine_req_exchange[p];
    assign smm_req_bank[p] = (p == delay_position) ? delayed_request.bank : engine_req_bank[p];
    assign smm_req_addr[p] = (p == delay_position) ? delayed_request.addr : engine_req_addr[p];
    assign smm_req_wdata[p] = (p == delay_position) ? delayed_request.wdata : engine_req_wdata[p];
  end

  gorai_crossbar #(.PORTS(ENGINES), .CREDITS(4)) u_crossbar (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .smm_req_valid    (smm_req_valid),
    .smm_req_write    (smm_req_write),
    .smm_req_exchange (smm_req_exchange),
    .smm_req_bank     (smm_req_bank),
    .smm_req_addr     (smm_req_addr),
    .smm_req_wdata    (smm_req_wdata),
    .smm_req_credit   (smm_req_credit),
    .smm_rsp_valid    (smm_rsp_valid),
    .smm_rsp_rdata    (smm_rsp_rdata),
    .smb_req_valid    (smb_req_valid),
    .smb_req_write    (smb_req_write),
    .smb_req_exchange (smb_req_exchange),
    .smb_req_addr     (smb_req_addr),
    .smb_req_wdata    (smb_req_wdata),
    .smb_rsp_valid    (smb_rsp_valid),
    .smb_rsp_rdata    (smb_rsp_rdata),
    .response_error   (response_error)
  );

  // Register the engines' control inputs as the top does
  logic [ENGINES-1:0] busy_seen;
  logic [ENGINES-1:0] start_parity;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      ctl_run <= 1'b0;
      ctl_drained_all <= 1'b0;
      busy_seen <= '0;
      start_parity <= '0;
      ctl_join <= '0;
    end else begin
      ctl_run <= run;
      ctl_drained_all <= (ctl_drained == '1);
      busy_seen <= ctl_busy;
      start_parity <= start_parity ^ (ctl_busy & ~busy_seen);
      for (int k = 0; k < ENGINES; k++) begin
        ctl_join[k] <= |(ctl_stop & (start_parity ^ {ENGINES{start_parity[k]}}));
      end
    end
  end

  // Report failures
  int failures;

  initial begin
    failures = 0;
  end

  task automatic fail(input string text);
    $display("DEV FAIL %s (cycle %0d)", text, cycle);
    failures = failures + 1;
    $fatal(1);
  endtask

  always @(posedge core_clk) begin
    if (core_rst_n && (ctl_error != '0 || response_error)) begin
      fail($sformatf("engine error %02x or crossbar response error", ctl_error));
    end
  end

  // Check every start against the stop bits
  // An engine whose stop bit is set may start only a transform that another
  // stopped engine has already started.
  int                 starts [ENGINES];
  logic [ENGINES-1:0] busy_before;
  logic [ENGINES-1:0] stop_before;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int p = 0; p < ENGINES; p++) begin
        starts[p] = 0;
      end
      busy_before <= '0;
      stop_before <= '0;
    end else begin
      busy_before <= ctl_busy;
      stop_before <= ctl_stop;
      for (int p = 0; p < ENGINES; p++) begin
        if (ctl_busy[p] && !busy_before[p]) begin
          if (stop_before[p]) begin
            bit led;
            led = 1'b0;
            for (int q = 0; q < ENGINES; q++) begin
              led = led || (q != p && stop_before[q] && starts[q] == starts[p] + 1);
            end
            if (!led) begin
              fail($sformatf("position %0d started transform %0d with its stop bit set and no stopped engine ahead",
                             p, starts[p]));
            end
          end
          starts[p] = starts[p] + 1;
        end
      end
    end
  end

  // Watch bank 0 fill with exchange words and position 0 start phase 2
  // ctl_drained falls when phase 2 starts, and the word address tells the
  // writer (bits 3:1 are its position).
  int              bank0_landed;
  longint unsigned bank0_last_landing;
  longint unsigned delayed_last_landing;
  int              phase2_starts;
  logic            drained_seen;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      bank0_landed = 0;
      phase2_starts = 0;
      drained_seen <= 1'b1;
    end else begin
      drained_seen <= ctl_drained[0];
      if (smb_req_valid[0] && smb_req_write[0] && smb_req_exchange[0]) begin
        bank0_landed = bank0_landed + 1;
        bank0_last_landing = cycle;
        if (int'(smb_req_addr[0][3:1]) == delay_position) begin
          delayed_last_landing = cycle;
        end
      end
      if (engine_req_valid[0] && !engine_req_write[0] && engine_req_bank[0] == 3'd0 && engine_req_addr[0][7]
          && bank0_landed != 0 && bank0_landed < 128) begin
        fail($sformatf("position 0 reads bank 0 word %0d with %0d of 128 exchange words landed",
                       engine_req_addr[0], bank0_landed));
      end
      if (drained_seen && !ctl_drained[0]) begin
        if (bank0_landed != 128) begin
          fail($sformatf("phase 2 of position 0 started with %0d of 128 exchange words in bank 0", bank0_landed));
        end
        if (delay_position >= 0) begin
          if (delayed_last_landing != bank0_last_landing) begin
            fail($sformatf("position %0d's exchange words were not the last to land in bank 0", delay_position));
          end
          $display("%0d: phase 2 of position 0 started, %0d cycles after position %0d's last word landed in bank 0",
                   cycle, cycle - delayed_last_landing, delay_position);
        end
        phase2_starts = phase2_starts + 1;
        bank0_landed = 0;
      end
    end
  end

  // Register accesses, one engine each
  task automatic cfg_access(input int p, input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    @(posedge core_clk);
    cfg_req_valid[p] <= 1'b1;
    cfg_req_write[p] <= write;
    cfg_req_addr[p] <= address;
    cfg_req_wdata[p] <= data;
    do begin
      @(posedge core_clk);
    end while (!cfg_rsp_valid[p]);
    value = cfg_rsp_rdata[p];
    cfg_req_valid[p] <= 1'b0;
  endtask

  task automatic cfg_write(input int p, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    cfg_access(p, 1'b1, address, data, ignored);
  endtask

  task automatic cfg_read(input int p, input logic [11:0] address, output logic [31:0] value);
    cfg_access(p, 1'b0, address, 32'd0, value);
  endtask

  // Program, twiddles and cases
  logic [27:0] program_words [64];
  logic [27:0] hazard_words [64];
  logic [31:0] hazard_data [2 * HAZARD_SLOTS];
  logic [31:0] twiddle_slots [ENGINES * 2 * TWIDDLES];
  logic [63:0] case_in [CASES * BEATS];
  logic [63:0] case_out [CASES * BEATS];

  initial begin
    $readmemh("tests/cases/program.hex", program_words);
    $readmemh("tests/cases/twiddles.hex", twiddle_slots);
    $readmemh("tests/cases/hazard_program.hex", hazard_words);
    $readmemh("tests/cases/hazard_data.hex", hazard_data);
    for (int c = 0; c < CASES; c++) begin
      $readmemh($sformatf("tests/cases/transform_%s_in.hex", CASE_NAMES[c]), case_in, c * BEATS, c * BEATS + BEATS - 1);
      $readmemh($sformatf("tests/cases/transform_%s_out.hex", CASE_NAMES[c]), case_out, c * BEATS, c * BEATS + BEATS - 1);
    end
  end

  task automatic load_engine(input int p, input logic [27:0] words [64]);
    for (int w = 0; w < 64; w++) begin
      cfg_write(p, 12'(w), {4'd0, words[w]});
    end
    for (int lane = 0; lane < 2; lane++) begin
      for (int n = 0; n < TWIDDLES; n++) begin
        cfg_write(p, 12'h400 + 12'(lane * 256 + 128 + n), twiddle_slots[p * 2 * TWIDDLES + lane * TWIDDLES + n]);
      end
    end
  endtask

  task automatic load_all(input logic [27:0] words [64]);
    $display("%0d: loading program and twiddles", cycle);
    fork
      load_engine(0, words);
      load_engine(1, words);
      load_engine(2, words);
      load_engine(3, words);
      load_engine(4, words);
      load_engine(5, words);
      load_engine(6, words);
      load_engine(7, words);
    join
  endtask

  // Input source: re-pair each row into one word per position
  logic [63:0] source_words [$];
  logic        source_lasts [$];
  int          source_gap_percent;
  longint unsigned last_input_cycle [$];

  function automatic logic [31:0] sample_of(input int c, input int n);
    logic [63:0] beat;
    beat = case_in[c * BEATS + n / 2];
    return (n % 2 == 1) ? beat[63:32] : beat[31:0];
  endfunction

  task automatic queue_transform(input int c);
    for (int m = 0; m < 128; m++) begin
      for (int p = 0; p < ENGINES; p++) begin
        source_words.push_back({sample_of(c, 16 * m + p + 8), sample_of(c, 16 * m + p)});
        source_lasts.push_back(m == 127 && p == ENGINES - 1);
      end
    end
  endtask

  // Send only in a cycle after one with ready high, as the stage FIFO takes words
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      link_valid[0] <= 1'b0;
    end else begin
      if (link_ready[0] && source_words.size() != 0 && $urandom_range(99) >= source_gap_percent) begin
        link_valid[0] <= 1'b1;
        link_data[0] <= source_words.pop_front();
        link_last[0] <= source_lasts.pop_front();
        link_result[0] <= 1'b0;
        if (link_last[0] === 1'b1 && link_valid[0]) begin
          last_input_cycle.push_back(cycle);
        end
      end else begin
        link_valid[0] <= 1'b0;
        if (link_last[0] === 1'b1 && link_valid[0]) begin
          last_input_cycle.push_back(cycle);
        end
        link_last[0] <= 1'b0;
      end
    end
  end

  // Result sink
  logic [63:0] expected [$];
  int          sink_ready_percent;
  int          results;
  longint unsigned first_result_cycle [$];

  // Take the held head in a cycle after one with ready high
  logic sink_ready_seen;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      stage_ready[ENGINES] <= ($urandom_range(99) < sink_ready_percent);
      sink_ready_seen <= stage_ready[ENGINES];
      if (stage_valid[ENGINES] && sink_ready_seen) begin
        if (!stage_result[ENGINES]) begin
          fail("input word reached the sink");
        end
        if (expected.size() == 0) begin
          fail("unexpected result beat");
        end
        if (results % BEATS == 0) begin
          first_result_cycle.push_back(cycle);
        end
        if (stage_data[ENGINES] !== expected[0]) begin
          fail($sformatf("beat %0d of transform %0d is %016x, expected %016x", results % BEATS, results / BEATS,
                         stage_data[ENGINES], expected[0]));
        end
        if (stage_last[ENGINES] !== (results % BEATS == BEATS - 1)) begin
          fail($sformatf("last flag wrong on beat %0d", results % BEATS));
        end
        void'(expected.pop_front());
        results = results + 1;
      end
    end else begin
      stage_ready[ENGINES] <= 1'b0;
      sink_ready_seen <= 1'b0;
    end
  end

  // Reset and start
  task automatic reset_cluster();
    core_rst_n = 1'b0;
    run = 1'b0;
    cfg_req_valid = '0;
    cfg_req_write = '0;
    for (int p = 0; p < ENGINES; p++) begin
      cfg_req_addr[p] = '0;
      cfg_req_wdata[p] = '0;
    end
    results = 0;
    sink_ready_percent = 100;
    source_gap_percent = 0;
    repeat (5) @(posedge core_clk);
    core_rst_n <= 1'b1;
    @(posedge core_clk);
  endtask

  // Transforms back to back
  task automatic run_transforms(input int count);
    longint unsigned period;
    longint unsigned input_period;

    load_all(program_words);
    for (int t = 0; t < count; t++) begin
      queue_transform(t % CASES);
      for (int b = 0; b < BEATS; b++) begin
        expected.push_back(case_out[(t % CASES) * BEATS + b]);
      end
    end
    $display("%0d: run, %0d transforms, input gaps %0d%%, sink ready %0d%%", cycle, count, source_gap_percent,
             sink_ready_percent);
    run <= 1'b1;
    wait (results == count * BEATS);
    repeat (200) @(posedge core_clk);
    if (expected.size() != 0 || ctl_drained != '1 || ctl_busy != '0) begin
      fail("cluster not idle and drained after the last transform");
    end
    for (int t = 0; t < count; t++) begin
      $display("transform %0d: first result at cycle %0d, last input at cycle %0d", t, first_result_cycle[t],
               last_input_cycle[t]);
    end
    if (count > 2) begin
      period = first_result_cycle[count - 1] - first_result_cycle[count - 2];
      input_period = last_input_cycle[count - 1] - last_input_cycle[count - 2];
      $display("FIGURE transform_cycles %0d (output), %0d (input)", period, input_period);
    end
  endtask

  // Record position 0's issue cycles
  // The operation schedule is not visible at the ports, so this reads the
  // sequencer's issue strobe inside the engine.
  logic            record_issues;
  longint unsigned issue_cycles [$];

  initial begin
    record_issues = 1'b0;
  end

  always @(posedge core_clk) begin
    if (record_issues && g_engine[0].u_engine.issue) begin
      issue_cycles.push_back(cycle);
    end
  end

  // Hazard program on every engine, run on the moved input; results land in data memory
  task automatic run_hazards();
    logic [31:0] value;

    load_all(hazard_words);
    queue_transform(0);
    record_issues = 1'b1;
    run <= 1'b1;
    wait (ctl_busy == '1);
    $display("%0d: hazard program started", cycle);
    wait (ctl_busy == '0);
    run <= 1'b0;
    record_issues = 1'b0;
    $display("%0d: hazard program ended", cycle);

    // Check the schedule around C
    // Operations 8 to 11 are r9 = r0 + r1 * r2, r10, r11 = r9 + r6 * r7 and
    // r12 = forward + r1 * r2. r11 must wait for r9's write, 6 cycles after
    // r9 issues, and r12 must issue in the cycle after r11.
    if (issue_cycles.size() != HAZARD_OPERATIONS) begin
      fail($sformatf("position 0 issued %0d operations, expected %0d", issue_cycles.size(), HAZARD_OPERATIONS));
    end
    $display("C from two operations back issued %0d cycles after its producer, forwarded C %0d cycle after",
             issue_cycles[10] - issue_cycles[8], issue_cycles[11] - issue_cycles[10]);
    if (issue_cycles[10] - issue_cycles[8] != 6) begin
      fail("C produced two operations earlier was not held until its write");
    end
    if (issue_cycles[11] - issue_cycles[10] != 1) begin
      fail("forwarded C stalled");
    end
    for (int lane = 0; lane < 2; lane++) begin
      for (int n = 0; n < HAZARD_SLOTS; n++) begin
        cfg_read(0, 12'h400 + 12'(lane * 256 + n), value);
        if (value !== hazard_data[lane * HAZARD_SLOTS + n]) begin
          fail($sformatf("lane %0d slot %0d is %08x, expected %08x", lane, n, value,
                         hazard_data[lane * HAZARD_SLOTS + n]));
        end
      end
    end
    cfg_read(0, 12'h804, value);
    if (value != 32'd1) begin
      fail($sformatf("transform count %0d after the hazard program", value));
    end
    $display("hazard results match the model");
  endtask

  // One engine loses bank 0 for its exchange writes
  task automatic run_exchange_wait(input int count);
    delay_position = 1;
    hold_cycles = 20;
    void'($value$plusargs("delay=%d", delay_position));
    void'($value$plusargs("hold=%d", hold_cycles));
    run_transforms(count);
    if (holds != count || phase2_starts != count) begin
      fail($sformatf("%0d holds and %0d phase 2 starts in %0d transforms", holds, phase2_starts, count));
    end
    $display("position 0 waited for the held exchange words in all %0d transforms", count);
  endtask

  // Hold one engine with its stop bit, then stop the others
  // With the bit of position 3 alone set, the others start the first transform
  // and wait for its exchange words, and position 3 stays idle. A stop bit set
  // on one of those engines must make position 3 join the transform, three
  // cycles later through the join register and its own input register. Every
  // engine then holds at the next boundary until the bits are cleared.
  localparam int HELD_POSITION = 3;
  localparam logic [ENGINES-1:0] HELD_OTHERS = ~(ENGINES'(1) << HELD_POSITION);
  localparam int HOLD_CYCLES = 2000;
  localparam int JOIN_CYCLES = 3;

  longint unsigned others_stopped;
  longint unsigned held_started;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      others_stopped <= 0;
      held_started <= 0;
    end else begin
      if (others_stopped == 0 && (ctl_stop & HELD_OTHERS) != '0) begin
        others_stopped <= cycle;
      end
      if (held_started == 0 && ctl_busy[HELD_POSITION]) begin
        held_started <= cycle;
      end
    end
  end

  // Hold for a while and check busy, and join where it would start an engine
  task automatic hold_check(input logic [ENGINES-1:0] busy, input string what);
    repeat (HOLD_CYCLES) begin
      @(posedge core_clk);
      if (ctl_busy != busy || (ctl_join & ~busy) != '0) begin
        fail($sformatf("busy %02x and join %02x %s, expected busy %02x", ctl_busy, ctl_join, what, busy));
      end
    end
  endtask

  task automatic run_join_stop(input int count);
    logic [31:0] value;

    load_all(program_words);
    for (int t = 0; t < count; t++) begin
      queue_transform(t % CASES);
      for (int b = 0; b < BEATS; b++) begin
        expected.push_back(case_out[(t % CASES) * BEATS + b]);
      end
    end
    cfg_write(HELD_POSITION, 12'h808, 32'h1);
    run <= 1'b1;

    // Check that the bit holds its own engine alone
    wait ((ctl_busy & HELD_OTHERS) == HELD_OTHERS);
    $display("%0d: every engine but position %0d started", cycle, HELD_POSITION);
    hold_check(HELD_OTHERS, $sformatf("while position %0d alone is stopped", HELD_POSITION));
    $display("%0d: position %0d held for %0d cycles with no join", cycle, HELD_POSITION, HOLD_CYCLES);

    // Stop the others, position 0 first
    for (int p = 0; p < ENGINES; p++) begin
      if (p != HELD_POSITION) begin
        cfg_write(p, 12'h808, 32'h1);
      end
    end
    if (held_started == 0) begin
      fail($sformatf("position %0d did not join after every stop bit was set", HELD_POSITION));
    end
    $display("%0d: position %0d joined %0d cycles after the first other stop bit", cycle, HELD_POSITION,
             held_started - others_stopped);
    if (held_started - others_stopped > JOIN_CYCLES) begin
      fail($sformatf("position %0d joined %0d cycles after the first other stop bit, limit %0d", HELD_POSITION,
                     held_started - others_stopped, JOIN_CYCLES));
    end

    // Check that every engine finishes the transform and stops
    wait (results == BEATS);
    wait (ctl_busy == '0);
    hold_check('0, "with every stop bit set");
    for (int p = 0; p < ENGINES; p++) begin
      cfg_read(p, 12'h804, value);
      if (value != 32'd1) begin
        fail($sformatf("position %0d counted %0d transforms with every stop bit set, expected 1", p, value));
      end
    end
    $display("%0d: every engine held for %0d cycles after the first transform", cycle, HOLD_CYCLES);

    // Clear the bits and finish the rest
    for (int p = 0; p < ENGINES; p++) begin
      cfg_write(p, 12'h808, 32'h0);
    end
    wait (results == count * BEATS);
    repeat (200) @(posedge core_clk);
    if (expected.size() != 0 || ctl_drained != '1 || ctl_busy != '0) begin
      fail("cluster not idle and drained after the last transform");
    end
    for (int p = 0; p < ENGINES; p++) begin
      cfg_read(p, 12'h804, value);
      if (value != 32'(count)) begin
        fail($sformatf("position %0d counted %0d transforms, expected %0d", p, value, count));
      end
    end
  endtask

  initial begin
    string test;
    int count;

    test = "transforms";
    count = 5;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("transforms=%d", count));
    reset_cluster();
    void'($value$plusargs("gap=%d", source_gap_percent));
    void'($value$plusargs("ready=%d", sink_ready_percent));
    case (test)
      "transforms": run_transforms(count);
      "forward_hazard": run_hazards();
      "exchange_wait": run_exchange_wait(count);
      "join_stop": run_join_stop(count);
      default: fail($sformatf("unknown test %s", test));
    endcase
    $display("DEV PASS %s", test);
    $finish;
  end

endmodule
