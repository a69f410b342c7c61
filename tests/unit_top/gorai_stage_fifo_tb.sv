// Stage FIFO unit test
module gorai_stage_fifo_tb;

  localparam int WORDS = 20000;
  localparam int RATE_CYCLES = 2000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;
  int   seed = 1;

  always #5 clk = ~clk;

  // Watchdog
  initial begin
    repeat (200000) @(posedge clk);
    $display("gorai_stage_fifo_tb FAIL: watchdog");
    $fatal(1, "watchdog expired");
  end

  logic        in_valid;
  logic [63:0] in_data;
  logic        in_result;
  logic        in_last;
  logic        in_ready;
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_result;
  logic        out_last;
  logic        out_ready;

  gorai_stage_fifo dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_result  (in_result),
    .in_last    (in_last),
    .in_ready   (in_ready),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_result (out_result),
    .out_last   (out_last),
    .out_ready  (out_ready)
  );

  // Sender model: holds its word until its registered ready was 1
  int   source_percent = 100;
  int   sent = 0;
  logic sender_ready_seen;
  logic sender_free;

  assign sender_free = !in_valid || sender_ready_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      sender_ready_seen <= 1'b0;
    end else begin
      sender_ready_seen <= in_ready;
      if (sender_free) begin
        if ((sent < WORDS) && ($urandom_range(99) < source_percent)) begin
          in_valid <= 1'b1;
          in_data <= {32'(sent), 32'(sent) ^ 32'h5A5A_A5A5};
          in_result <= sent[0];
          in_last <= (sent % 7) == 3;
          sent <= sent + 1;
        end else begin
          in_valid <= 1'b0;
        end
      end
    end
  end

  // Receiver model: registers its inputs and counts granted cycles
  int          sink_percent = 100;
  int          received = 0;
  int          transfers_in_window = 0;
  logic        capture_valid;
  logic [65:0] capture_word;
  logic        ready_delayed;
  logic        ready_granted;
  logic [65:0] sink_queue [$];
  int          sink_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      ready_delayed <= 1'b0;
      ready_granted <= 1'b0;
      out_ready <= 1'b0;
    end else begin
      logic push;
      logic pop;
      capture_valid <= out_valid;
      capture_word <= {out_last, out_result, out_data};
      ready_delayed <= out_ready;
      ready_granted <= ready_delayed;
      push = capture_valid && ready_granted;
      if (push) begin
        sink_queue.push_back(capture_word);
        transfers_in_window <= transfers_in_window + 1;
      end
      if (sink_queue.size() > 4) begin
        $display("ERROR receiver overflow: %0d words", sink_queue.size());
        errors++;
      end
      pop = (sink_queue.size() != 0) && ($urandom_range(99) < sink_percent);
      if (pop) begin
        logic [65:0] word;
        logic [65:0] want;
        word = sink_queue.pop_front();
        want = {1'((received % 7) == 3), 1'(received & 1), 32'(received), 32'(received) ^ 32'h5A5A_A5A5};
        if (word !== want) begin
          $display("ERROR word %0d: got %h, expected %h", received, word, want);
          errors++;
        end
        received <= received + 1;
      end
      sink_count = sink_queue.size();
      out_ready <= (sink_count + int'(ready_delayed) + int'(out_ready)) < 4;
    end
  end

  // Never hold more than four entries
  always @(posedge clk) begin
    if (rst_n && (dut.u_fifo.u_fifo.count > 3'd4)) begin
      $display("ERROR stage FIFO holds %0d entries", dut.u_fifo.u_fifo.count);
      errors++;
    end
  end

  initial begin
    int rate;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    // Full rate with both sides free
    $display("stage_fifo: rate with both sides free");
    repeat (20) @(posedge clk);
    transfers_in_window = 0;
    repeat (RATE_CYCLES) @(posedge clk);
    rate = transfers_in_window;
    $display("stage_fifo: %0d words in %0d cycles", rate, RATE_CYCLES);
    if (rate < RATE_CYCLES - 2) begin
      $display("ERROR stage FIFO rate %0d below one word a cycle", rate);
      errors++;
    end

    // Random gaps on both sides
    $display("stage_fifo: random back-pressure, seed %0d", seed);
    source_percent = 60;
    sink_percent = 35;
    wait (sent == WORDS / 2);
    source_percent = 95;
    sink_percent = 80;
    wait (sent == WORDS);
    sink_percent = 100;
    wait (received == WORDS);
    repeat (20) @(posedge clk);
    if (received != WORDS || sink_queue.size() != 0 || out_valid) begin
      $display("ERROR received %0d of %0d words", received, WORDS);
      errors++;
    end

    if (errors == 0) begin
      $display("gorai_stage_fifo_tb PASS");
    end else begin
      $display("gorai_stage_fifo_tb FAIL: %0d errors", errors);
      $fatal(1, "test failed");
    end
    $finish;
  end

endmodule
