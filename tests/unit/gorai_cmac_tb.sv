// Multiply-add and write-back unit test
module gorai_cmac_tb;

  localparam int VECTOR_WORDS = 1 + 12 * 4000 + 1 + 3 * 400;
  localparam int OPERATION_LATENCY = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Stop a hung run
  initial begin
    repeat (100000) @(posedge clk);
    $display("gorai_cmac_tb FAIL: watchdog");
    $fatal(1, "watchdog expired");
  end

  // Instance the units under test
  logic               issue = 1'b0;
  logic signed [15:0] a_i = '0;
  logic signed [15:0] a_q = '0;
  logic signed [15:0] b_i = '0;
  logic signed [15:0] b_q = '0;
  logic signed [15:0] c_i = '0;
  logic signed [15:0] c_q = '0;
  logic               neg_j = 1'b0;
  logic               subtract = 1'b0;
  logic               halve = 1'b0;
  logic               c_forward = 1'b0;
  logic               c_zero = 1'b0;
  logic               result_valid;
  logic signed [35:0] result_i;
  logic signed [35:0] result_q;

  gorai_cmac dut_cmac (
    .clk          (clk),
    .rst_n        (rst_n),
    .issue        (issue),
    .a_i          (a_i),
    .a_q          (a_q),
    .b_i          (b_i),
    .b_q          (b_q),
    .c_i          (c_i),
    .c_q          (c_q),
    .neg_j        (neg_j),
    .subtract     (subtract),
    .halve        (halve),
    .c_forward    (c_forward),
    .c_zero       (c_zero),
    .result_valid (result_valid),
    .result_i     (result_i),
    .result_q     (result_q)
  );

  logic               direct = 1'b0;
  logic               direct_valid = 1'b0;
  logic signed [35:0] direct_i = '0;
  logic signed [35:0] direct_q = '0;
  logic               out_valid;
  logic signed [15:0] out_i;
  logic signed [15:0] out_q;

  gorai_writeback dut_writeback (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (direct ? direct_valid : result_valid),
    .in_i      (direct ? direct_i : result_i),
    .in_q      (direct ? direct_q : result_q),
    .out_valid (out_valid),
    .out_i     (out_i),
    .out_q     (out_q)
  );

  // Count cycles
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Keep expected results in issue order
  logic [35:0] vectors [0:VECTOR_WORDS-1];
  int          expected_cycle [$];
  logic [35:0] expected_result_i [$];
  logic [35:0] expected_result_q [$];
  logic [15:0] expected_out_i [$];
  logic [15:0] expected_out_q [$];
  int          errors = 0;
  int          results_checked = 0;
  int          outs_checked = 0;
  logic        result_seen = 1'b0;
  logic        out_seen = 1'b0;
  logic [35:0] last_result_i;
  logic [35:0] last_result_q;
  logic [15:0] last_out_i;
  logic [15:0] last_out_q;

  task automatic fail(input string message);
    errors++;
    $display("gorai_cmac_tb error at cycle %0d: %s", cycle, message);
    if (errors >= 10) begin
      $display("gorai_cmac_tb FAIL");
      $fatal(1, "too many errors");
    end
  endtask

  // Note when each operation issues
  always @(negedge clk) begin
    if (rst_n && issue && !direct) begin
      expected_cycle.push_back(cycle + OPERATION_LATENCY);
    end
  end

  // Check the result register and its hold between results
  // The result register has no reset, so its hold is checked only from the
  // first result after a reset.
  always @(negedge clk) begin
    if (!rst_n) begin
      result_seen = 1'b0;
    end else if (result_valid) begin
      if (expected_cycle.size() == 0) begin
        fail("result without an operation");
      end else begin
        if (cycle != expected_cycle[0]) begin
          fail($sformatf("result in cycle %0d, expected %0d", cycle, expected_cycle[0]));
        end
        if (result_i !== expected_result_i[0] || result_q !== expected_result_q[0]) begin
          fail($sformatf("result %0h %0h, expected %0h %0h", result_i, result_q,
                         expected_result_i[0], expected_result_q[0]));
        end
        void'(expected_cycle.pop_front());
        void'(expected_result_i.pop_front());
        void'(expected_result_q.pop_front());
        results_checked++;
      end
      last_result_i = result_i;
      last_result_q = result_q;
      result_seen = 1'b1;
    end else if (rst_n && result_seen && !direct) begin
      if (result_i !== last_result_i || result_q !== last_result_q) begin
        fail("result register changed without a result");
      end
    end
  end

  // Check the write-back word and its hold between words
  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      if (expected_out_i.size() == 0) begin
        fail("write-back word without a result");
      end else begin
        if (out_i !== expected_out_i[0] || out_q !== expected_out_q[0]) begin
          fail($sformatf("write-back %0h %0h, expected %0h %0h", out_i, out_q,
                         expected_out_i[0], expected_out_q[0]));
        end
        void'(expected_out_i.pop_front());
        void'(expected_out_q.pop_front());
        outs_checked++;
      end
      last_out_i = out_i;
      last_out_q = out_q;
      out_seen = 1'b1;
    end else if (rst_n && out_seen) begin
      if (out_i !== last_out_i || out_q !== last_out_q) begin
        fail("write-back word changed without a result");
      end
    end
  end

  // Advance to just after the next clock edge
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // Drive operations and direct write-back cases
  int operations;
  int cases;
  int base;

  initial begin
    $readmemh("tests/cases/cmac_vectors.hex", vectors);
    operations = int'(vectors[0]);
    if (operations == 0 || 1 + 12 * operations >= VECTOR_WORDS) begin
      $display("gorai_cmac_tb FAIL: bad vector file");
      $fatal(1, "bad vector file");
    end
    $display("gorai_cmac_tb: %0d operations", operations);

    repeat (3) step();
    rst_n = 1'b1;
    step();

    for (int n = 0; n < operations; n++) begin
      base = 1 + 12 * n;
      repeat (int'(vectors[base])) begin
        issue = 1'b0;
        a_i = 16'hxxxx;
        b_q = 16'hxxxx;
        step();
      end
      issue = 1'b1;
      neg_j = vectors[base + 1][0];
      subtract = vectors[base + 1][1];
      halve = vectors[base + 1][2];
      c_forward = vectors[base + 1][3];
      c_zero = vectors[base + 1][4];
      a_i = vectors[base + 2][15:0];
      a_q = vectors[base + 3][15:0];
      b_i = vectors[base + 4][15:0];
      b_q = vectors[base + 5][15:0];
      c_i = vectors[base + 6][15:0];
      c_q = vectors[base + 7][15:0];
      expected_result_i.push_back(vectors[base + 8]);
      expected_result_q.push_back(vectors[base + 9]);
      expected_out_i.push_back(vectors[base + 10][15:0]);
      expected_out_q.push_back(vectors[base + 11][15:0]);
      step();
      if (n % 1000 == 999) begin
        $display("gorai_cmac_tb: issued %0d operations", n + 1);
      end
    end
    issue = 1'b0;
    repeat (8) step();
    if (results_checked != operations || outs_checked != operations) begin
      fail($sformatf("%0d results and %0d write-back words for %0d operations",
                     results_checked, outs_checked, operations));
    end

    // Reset with an operation in flight
    issue = 1'b1;
    c_forward = 1'b0;
    step();
    issue = 1'b0;
    rst_n = 1'b0;
    step();
    rst_n = 1'b1;
    repeat (6) step();
    if (results_checked != operations) begin
      fail("operation survived reset");
    end
    $display("gorai_cmac_tb: reset in flight dropped the operation");
    expected_cycle.delete();
    expected_result_i.delete();
    expected_result_q.delete();
    expected_out_i.delete();
    expected_out_q.delete();

    // Drive the write-back stage directly
    direct = 1'b1;
    base = 1 + 12 * operations;
    cases = int'(vectors[base]);
    for (int n = 0; n < cases; n++) begin
      direct_valid = 1'b1;
      direct_i = vectors[base + 1 + 3 * n];
      direct_q = vectors[base + 2 + 3 * n];
      expected_out_i.push_back(vectors[base + 3 + 3 * n][15:0]);
      expected_out_q.push_back(vectors[base + 3 + 3 * n][31:16]);
      step();
      if (n % 3 == 2) begin
        direct_valid = 1'b0;
        direct_i = vectors[base + 2 + 3 * n];
        step();
      end
    end
    direct_valid = 1'b0;
    repeat (4) step();
    if (outs_checked != operations + cases) begin
      fail($sformatf("%0d write-back words for %0d direct cases", outs_checked - operations, cases));
    end
    $display("gorai_cmac_tb: %0d direct write-back cases", cases);

    if (errors == 0) begin
      $display("gorai_cmac_tb: %0d results, %0d write-back words checked", results_checked, outs_checked);
      $display("gorai_cmac_tb PASS");
      $finish;
    end else begin
      $display("gorai_cmac_tb FAIL");
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule
