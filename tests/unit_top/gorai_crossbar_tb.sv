// Crossbar unit test
module gorai_crossbar_tb;

  localparam int PORTS = 8;
  localparam int CREDITS = 4;
  localparam int LATENCY = 7;
  localparam int RANDOM_REQUESTS = 3000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   now = 0;
  int   errors = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    now <= now + 1;
  end

  // Watchdog
  initial begin
    repeat (60000) @(posedge clk);
    $display("gorai_crossbar_tb FAIL: watchdog");
    $fatal(1, "watchdog expired");
  end

  // Master and bank ports
  logic [PORTS-1:0]       smm_req_valid;
  logic [PORTS-1:0]       smm_req_write;
  logic [PORTS-1:0]       smm_req_exchange;
  logic [PORTS-1:0][2:0]  smm_req_bank;
  logic [PORTS-1:0][7:0]  smm_req_addr;
  logic [PORTS-1:0][63:0] smm_req_wdata;
  logic [PORTS-1:0]       smm_req_credit;
  logic [PORTS-1:0]       smm_rsp_valid;
  logic [PORTS-1:0][63:0] smm_rsp_rdata;
  logic [PORTS-1:0]       smb_req_valid;
  logic [PORTS-1:0]       smb_req_write;
  logic [PORTS-1:0]       smb_req_exchange;
  logic [PORTS-1:0][7:0]  smb_req_addr;
  logic [PORTS-1:0][63:0] smb_req_wdata;
  logic [PORTS-1:0]       smb_rsp_valid;
  logic [PORTS-1:0][63:0] smb_rsp_rdata;
  logic                   response_error;

  gorai_crossbar #(
    .PORTS   (PORTS),
    .CREDITS (CREDITS)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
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

  // Bank models: SRAM input register, then an output flop
  logic [63:0] memory [PORTS][256];
  logic [PORTS-1:0]       sram_read;
  logic [PORTS-1:0][63:0] sram_data;
  int                     exchange_writes [PORTS];

  always @(posedge clk) begin
    for (int b = 0; b < PORTS; b++) begin
      sram_read[b] <= smb_req_valid[b] && !smb_req_write[b];
      if (smb_req_valid[b] && smb_req_write[b]) begin
        memory[b][smb_req_addr[b]] <= smb_req_wdata[b];
        if (smb_req_exchange[b]) begin
          exchange_writes[b] <= exchange_writes[b] + 1;
        end
      end
      sram_data[b] <= memory[b][smb_req_addr[b]];
      smb_rsp_valid[b] <= sram_read[b];
      smb_rsp_rdata[b] <= sram_read[b] ? sram_data[b] : 64'(0);
    end
  end

  // Master models: input flops, credit counters, expected reads in order
  logic [PORTS-1:0]       credit_in;
  logic [PORTS-1:0]       rsp_in_valid;
  logic [PORTS-1:0][63:0] rsp_in_data;
  int                     credits [PORTS];
  int                     sent [PORTS];
  int                     received [PORTS];
  logic [63:0]            expected_data [PORTS][$];
  int                     issue_time [PORTS][$];
  int                     latency_seen [PORTS][$];

  // Time reads where the request flop and the input flop are sampled alike
  always @(posedge clk) begin
    for (int m = 0; m < PORTS; m++) begin
      if (smm_req_valid[m] && !smm_req_write[m]) begin
        issue_time[m].push_back(now);
      end
    end
  end

  always @(posedge clk) begin
    credit_in <= smm_req_credit;
    rsp_in_valid <= smm_rsp_valid;
    rsp_in_data <= smm_rsp_rdata;
  end

  always @(posedge clk) begin
    for (int m = 0; m < PORTS; m++) begin
      if (credit_in[m]) begin
        credits[m] = credits[m] + 1;
      end
      if (rsp_in_valid[m]) begin
        if (expected_data[m].size() == 0) begin
          $display("ERROR master %0d: response with no read outstanding", m);
          errors++;
        end else begin
          logic [63:0] want;
          int          issued;
          want = expected_data[m].pop_front();
          issued = issue_time[m].pop_front();
          latency_seen[m].push_back(now - issued);
          if (rsp_in_data[m] !== want) begin
            $display("ERROR master %0d: read data %h, expected %h", m, rsp_in_data[m], want);
            errors++;
          end
          received[m]++;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && response_error) begin
      $display("ERROR bank response flag differs from the expected read");
      errors++;
    end
  end

  // Reference memory as the masters see it
  logic [63:0] reference [PORTS][256];

  // Issue one request from a master at the next edge
  task automatic issue(input int m, input bit write, input int bank, input int addr, input logic [63:0] data,
                       input logic [63:0] expect_value);
    if (credits[m] == 0) begin
      $display("ERROR master %0d: test issued without a credit", m);
      errors++;
    end
    credits[m] = credits[m] - 1;
    smm_req_valid[m] <= 1'b1;
    smm_req_write[m] <= write;
    smm_req_exchange[m] <= write;
    smm_req_bank[m] <= 3'(bank);
    smm_req_addr[m] <= 8'(addr);
    smm_req_wdata[m] <= data;
    sent[m]++;
    if (!write) begin
      expected_data[m].push_back(expect_value);
    end
  endtask

  task automatic idle_all();
    smm_req_valid <= '0;
  endtask

  task automatic wait_quiet();
    int busy;
    busy = 1;
    while (busy != 0) begin
      @(posedge clk);
      idle_all();
      busy = 0;
      for (int m = 0; m < PORTS; m++) begin
        if (expected_data[m].size() != 0 || credits[m] != CREDITS) begin
          busy = 1;
        end
      end
    end
    repeat (4) @(posedge clk);
  endtask

  function automatic int take_latency(input int m);
    if (latency_seen[m].size() == 0) begin
      return -1;
    end
    return latency_seen[m].pop_front();
  endfunction

  // Test sequence
  initial begin
    int order [PORTS];
    int seen;
    smm_req_valid = '0;
    smm_req_write = '0;
    smm_req_exchange = '0;
    smm_req_bank = '0;
    smm_req_addr = '0;
    smm_req_wdata = '0;
    for (int m = 0; m < PORTS; m++) begin
      credits[m] = CREDITS;
      sent[m] = 0;
      received[m] = 0;
    end
    for (int b = 0; b < PORTS; b++) begin
      exchange_writes[b] = 0;
      for (int a = 0; a < 256; a++) begin
        memory[b][a] = {32'(b), 32'(a)};
        reference[b][a] = {32'(b), 32'(a)};
      end
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // Latency of every master to every bank alone
    $display("crossbar: latency of 64 uncontended reads");
    for (int m = 0; m < PORTS; m++) begin
      for (int b = 0; b < PORTS; b++) begin
        @(posedge clk);
        issue(m, 1'b0, b, 8 * m + b, '0, reference[b][8 * m + b]);
        @(posedge clk);
        idle_all();
        wait_quiet();
        seen = take_latency(m);
        if (seen != LATENCY) begin
          $display("ERROR master %0d bank %0d: read latency %0d, expected %0d", m, b, seen, LATENCY);
          errors++;
        end
      end
    end

    // Eight masters on bank 0, pointer at 0
    $display("crossbar: round robin from pointer 0");
    @(posedge clk);
    for (int m = 0; m < PORTS; m++) begin
      issue(m, 1'b0, 0, 100 + m, '0, reference[0][100 + m]);
    end
    @(posedge clk);
    idle_all();
    wait_quiet();
    for (int m = 0; m < PORTS; m++) begin
      seen = take_latency(m);
      if (seen != LATENCY + m) begin
        $display("ERROR round robin from 0: master %0d latency %0d, expected %0d", m, seen, LATENCY + m);
        errors++;
      end
    end

    // Move bank 1's pointer to 4, then all eight contend
    $display("crossbar: round robin from pointer 4");
    @(posedge clk);
    issue(3, 1'b0, 1, 7, '0, reference[1][7]);
    @(posedge clk);
    idle_all();
    wait_quiet();
    void'(take_latency(3));
    @(posedge clk);
    for (int m = 0; m < PORTS; m++) begin
      issue(m, 1'b0, 1, 120 + m, '0, reference[1][120 + m]);
    end
    @(posedge clk);
    idle_all();
    wait_quiet();
    order = '{4, 5, 6, 7, 0, 1, 2, 3};
    for (int i = 0; i < PORTS; i++) begin
      seen = take_latency(order[i]);
      if (seen != LATENCY + i) begin
        $display("ERROR round robin from 4: master %0d latency %0d, expected %0d", order[i], seen, LATENCY + i);
        errors++;
      end
    end

    // A write and a read of one word in one cycle: the grant order decides
    $display("crossbar: same-word write and read");
    @(posedge clk);
    issue(2, 1'b1, 5, 9, 64'hAAAA_0000_0000_0001, '0);
    issue(6, 1'b0, 5, 9, '0, 64'hAAAA_0000_0000_0001);
    @(posedge clk);
    idle_all();
    wait_quiet();
    void'(take_latency(6));
    @(posedge clk);
    issue(2, 1'b1, 5, 9, 64'hBBBB_0000_0000_0002, '0);
    issue(1, 1'b0, 5, 9, '0, 64'hAAAA_0000_0000_0001);
    @(posedge clk);
    idle_all();
    wait_quiet();
    void'(take_latency(1));
    @(posedge clk);
    issue(7, 1'b1, 5, 9, 64'hCCCC_0000_0000_0003, '0);
    issue(4, 1'b0, 5, 9, '0, 64'hBBBB_0000_0000_0002);
    @(posedge clk);
    idle_all();
    wait_quiet();
    void'(take_latency(4));
    reference[5][9] = 64'hCCCC_0000_0000_0003;

    // Random traffic with credits, each master in its own words
    $display("crossbar: %0d random requests with credits", RANDOM_REQUESTS * PORTS);
    for (int i = 0; i < RANDOM_REQUESTS; i++) begin
      @(posedge clk);
      idle_all();
      for (int m = 0; m < PORTS; m++) begin
        if (credits[m] > 0 && ($urandom_range(99) < 70)) begin
          int          bank;
          int          addr;
          bit          write;
          logic [63:0] data;
          bank = $urandom_range(PORTS - 1);
          if ($urandom_range(99) < 40) begin
            bank = 3;
          end
          addr = 32 * m + $urandom_range(31);
          write = $urandom_range(1);
          data = {$urandom(), $urandom()};
          issue(m, write, bank, addr, data, reference[bank][addr]);
          if (write) begin
            reference[bank][addr] = data;
          end
        end
      end
    end
    @(posedge clk);
    idle_all();
    wait_quiet();
    for (int m = 0; m < PORTS; m++) begin
      if (credits[m] != CREDITS) begin
        $display("ERROR master %0d ends with %0d credits", m, credits[m]);
        errors++;
      end
    end

    // Check bank contents against the reference
    for (int b = 0; b < PORTS; b++) begin
      for (int a = 0; a < 256; a++) begin
        if (memory[b][a] !== reference[b][a]) begin
          $display("ERROR bank %0d word %0d holds %h, expected %h", b, a, memory[b][a], reference[b][a]);
          errors++;
        end
      end
    end

    if (errors == 0) begin
      $display("gorai_crossbar_tb PASS");
    end else begin
      $display("gorai_crossbar_tb FAIL: %0d errors", errors);
      $fatal(1, "test failed");
    end
    $finish;
  end

endmodule
