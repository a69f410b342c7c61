// Bank port unit test
module gorai_engine_bank_tb;

  localparam int READ_LATENCY = 2;
  localparam int RANDOM_CYCLES = 6000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Stop a hung run
  initial begin
    repeat (20000) @(posedge clk);
    $display("gorai_engine_bank_tb FAIL: watchdog");
    $fatal(1, "watchdog expired");
  end

  // Count cycles
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Instance the unit under test
  logic        smb_req_valid = 1'b0;
  logic        smb_req_write = 1'b0;
  logic        smb_req_exchange = 1'b0;
  logic [7:0]  smb_req_addr = '0;
  logic [63:0] smb_req_wdata = '0;
  logic        smb_rsp_valid;
  logic [63:0] smb_rsp_rdata;
  logic        exchange_landed;
  logic        exchange_consume = 1'b0;

  gorai_engine_bank dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .smb_req_valid    (smb_req_valid),
    .smb_req_write    (smb_req_write),
    .smb_req_exchange (smb_req_exchange),
    .smb_req_addr     (smb_req_addr),
    .smb_req_wdata    (smb_req_wdata),
    .smb_rsp_valid    (smb_rsp_valid),
    .smb_rsp_rdata    (smb_rsp_rdata),
    .exchange_landed  (exchange_landed),
    .exchange_consume (exchange_consume)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("gorai_engine_bank_tb error at cycle %0d: %s", cycle, message);
    if (errors >= 10) begin
      $display("gorai_engine_bank_tb FAIL");
      $fatal(1, "too many errors");
    end
  endtask

  // Model the bank
  logic [63:0] memory [256];
  logic [255:0] written = '0;
  int          response_cycle [$];
  logic [63:0] response_data [$];
  int          model_count = 0;
  logic        exchange_write_before = 1'b0;
  logic        response_seen = 1'b0;
  logic [63:0] last_response;
  int          responses = 0;

  // The read data flop has no reset, so its hold is checked only from the
  // first response after a reset.
  always @(negedge clk) begin
    if (!rst_n) begin
      response_seen = 1'b0;
      response_cycle.delete();
      response_data.delete();
      model_count = 0;
      exchange_write_before = 1'b0;
    end else begin
      // Check read responses and their hold
      if (smb_rsp_valid) begin
        if (response_cycle.size() == 0) begin
          fail("response without a read");
        end else begin
          if (cycle != response_cycle[0]) begin
            fail($sformatf("response in cycle %0d, expected %0d", cycle, response_cycle[0]));
          end
          if (smb_rsp_rdata !== response_data[0]) begin
            fail($sformatf("read %h, expected %h", smb_rsp_rdata, response_data[0]));
          end
          void'(response_cycle.pop_front());
          void'(response_data.pop_front());
        end
        last_response = smb_rsp_rdata;
        response_seen = 1'b1;
        responses++;
      end else begin
        if (response_cycle.size() != 0 && response_cycle[0] <= cycle) begin
          fail("read response missing");
          void'(response_cycle.pop_front());
          void'(response_data.pop_front());
        end
        if (response_seen && smb_rsp_rdata !== last_response) begin
          fail("read data changed without a response");
        end
      end

      // Check the exchange flag
      if (exchange_landed !== (model_count >= 128)) begin
        fail($sformatf("exchange_landed %b with %0d landed writes", exchange_landed, model_count));
      end
      model_count += int'(exchange_write_before) - (exchange_consume ? 128 : 0);
      exchange_write_before = smb_req_valid && smb_req_write && smb_req_exchange;

      // Apply the request
      if (smb_req_valid && smb_req_write) begin
        memory[smb_req_addr] = smb_req_wdata;
        written[smb_req_addr] = 1'b1;
      end else if (smb_req_valid) begin
        if (!written[smb_req_addr]) begin
          fail("test read of an unwritten word");
        end
        response_cycle.push_back(cycle + READ_LATENCY);
        response_data.push_back(memory[smb_req_addr]);
      end
    end
  end

  // Advance to just after the next clock edge
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic request(input logic write, input logic exchange, input logic [7:0] address);
    smb_req_valid = 1'b1;
    smb_req_write = write;
    smb_req_exchange = exchange;
    smb_req_addr = address;
    smb_req_wdata = {$urandom, $urandom};
    step();
    smb_req_valid = 1'b0;
    smb_req_write = 1'bx;
    smb_req_exchange = 1'bx;
    smb_req_addr = 8'hxx;
  endtask

  task automatic consume();
    exchange_consume = 1'b1;
    step();
    exchange_consume = 1'b0;
  endtask

  task automatic exchange_writes(input int count);
    for (int n = 0; n < count; n++) begin
      request(1'b1, 1'b1, 8'(128 + n));
    end
  endtask

  task automatic expect_landed(input logic expected, input string label);
    if (exchange_landed !== expected) begin
      fail($sformatf("%s: exchange_landed %b", label, exchange_landed));
    end
  endtask

  initial begin
    repeat (3) step();
    rst_n = 1'b1;
    step();

    // Fill the bank, then read every word back to back
    for (int address = 0; address < 256; address++) begin
      request(1'b1, 1'b0, 8'(address));
    end
    for (int address = 0; address < 256; address++) begin
      request(1'b0, 1'b0, 8'(255 - address));
    end
    repeat (4) step();
    $display("gorai_engine_bank_tb: %0d reads returned after %0d cycles", responses, READ_LATENCY);

    // Count exchange writes to the landed threshold
    exchange_writes(127);
    request(1'b0, 1'b1, 8'd3);
    request(1'b1, 1'b0, 8'd4);
    repeat (3) step();
    expect_landed(1'b0, "127 exchange writes");
    exchange_writes(1);
    expect_landed(1'b0, "128th write, one cycle later");
    step();
    expect_landed(1'b1, "128th write, two cycles later");
    consume();
    expect_landed(1'b0, "after consume");
    $display("gorai_engine_bank_tb: landed after exactly 128 exchange writes");

    // Count two rounds ahead and consume while a write lands
    exchange_writes(259);
    step();
    expect_landed(1'b1, "259 writes");
    smb_req_valid = 1'b1;
    smb_req_write = 1'b1;
    smb_req_exchange = 1'b1;
    exchange_consume = 1'b1;
    step();
    smb_req_valid = 1'b0;
    exchange_consume = 1'b0;
    repeat (2) step();
    expect_landed(1'b1, "260 writes, one round consumed");
    consume();
    expect_landed(1'b0, "260 writes, two rounds consumed");
    exchange_writes(123);
    repeat (2) step();
    expect_landed(1'b0, "third round one short");
    exchange_writes(1);
    repeat (2) step();
    expect_landed(1'b1, "third round complete");
    consume();
    $display("gorai_engine_bank_tb: counted across rounds and simultaneous consume");

    // Run random traffic and consumes
    for (int n = 0; n < RANDOM_CYCLES; n++) begin
      smb_req_valid = ($urandom_range(99) < 70);
      smb_req_write = $urandom_range(1);
      smb_req_exchange = $urandom_range(1);
      smb_req_addr = 8'($urandom);
      smb_req_wdata = {$urandom, $urandom};
      exchange_consume = exchange_landed && ($urandom_range(99) < 30);
      step();
    end
    smb_req_valid = 1'b0;
    exchange_consume = 1'b0;
    repeat (4) step();
    $display("gorai_engine_bank_tb: %0d random cycles", RANDOM_CYCLES);

    // Reset in mid-traffic
    exchange_writes(130);
    request(1'b0, 1'b0, 8'd10);
    rst_n = 1'b0;
    step();
    rst_n = 1'b1;
    repeat (3) step();
    expect_landed(1'b0, "after reset");
    request(1'b0, 1'b0, 8'd11);
    repeat (3) step();
    $display("gorai_engine_bank_tb: reset dropped the read in flight and cleared the count");

    if (errors == 0) begin
      $display("gorai_engine_bank_tb: %0d responses checked", responses);
      $display("gorai_engine_bank_tb PASS");
      $finish;
    end else begin
      $display("gorai_engine_bank_tb FAIL");
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule
