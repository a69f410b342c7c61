// Cluster scan shift
module gorai_fftc_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        scan_clk;
  logic        scan_mode;
  logic [37:0] scan_in;
  logic [37:0] scan_out;
  logic        pwr_req;

  // Keep both rails up and the functional inputs idle
  gorai_fftc dut (
    .core_clk       (scan_clk),
    .ring_clk       (scan_clk),
    .core_rst_n     (1'b1),
    .ring_rst_n     (1'b1),
    .s_in_data      (64'd0),
    .s_in_valid     (1'b0),
    .s_in_ready     (),
    .r_out_data     (),
    .r_out_valid    (),
    .r_out_ready    (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (64'd0),
    .ring_in_ready  (),
    .ring_out_valid (),
    .ring_out_data  (),
    .ring_out_ready (1'b0),
    .pwr_req        (pwr_req),
    .pwr_ack        (1'b1),
    .scan_mode      (scan_mode),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  `include "scan_chains.svh"

  localparam int COMPARED = 300;
  localparam int EDGES = 2 * MAX_LENGTH + COMPARED;

  // Run the shift clock at 10 ns on both clock ports, stopped low while clock_on is 0
  logic clock_on;

  initial begin
    scan_clk = 1'b0;
    clock_on = 1'b1;
    forever begin
      #5;
      if (clock_on || scan_clk) begin
        scan_clk = ~scan_clk;
      end
    end
  end

  // Send alternating bits, eight zeros, eight ones, then random bits
  function automatic logic pattern_bit(int edge_index);
    if (edge_index < 8) begin
      return edge_index[0];
    end
    if (edge_index < 24) begin
      return edge_index >= 16;
    end
    return $urandom_range(1, 0);
  endfunction

  logic stream [CHAINS][EDGES];
  int   mismatches [CHAINS];
  int   compared [CHAINS];
  int   rail_faults;
  int   clamp_faults;
  int   probe_faults;

  // Count edges where the rail request falls or a clamp closes
  task automatic check_test_mode(string when);
    if (pwr_req !== 1'b1) begin
      if (rail_faults < 3) begin
        $display("scan: pwr_req %b %s", pwr_req, when);
      end
      rail_faults++;
    end
    if (clamp_pass !== {CLAMPS{1'b1}}) begin
      if (clamp_faults < 3) begin
        $display("scan: %0d of %0d clamps closed %s", CLAMPS - $countones(clamp_pass), CLAMPS, when);
      end
      clamp_faults++;
    end
  endtask

  // Shift one edge, and compare each bit once it has passed its whole chain
  task automatic shift(int e);
    check_test_mode($sformatf("at edge %0d", e));
    for (int c = 0; c < CHAINS; c++) begin
      int sent;
      sent = e - CHAIN_LENGTH[c];
      if (sent >= 0) begin
        compared[c]++;
        if (scan_out[CHAIN_PORT[c]] !== (stream[c][sent] ^ CHAIN_INVERTS[c])) begin
          if (mismatches[c] < 3) begin
            $display("scan: chain %0d edge %0d: scan_out %b, expected %b", CHAIN_PORT[c], e,
                     scan_out[CHAIN_PORT[c]], stream[c][sent] ^ CHAIN_INVERTS[c]);
          end
          mismatches[c]++;
        end
      end
      scan_in[CHAIN_PORT[c]] = stream[c][e];
    end
    @(negedge scan_clk);
    if (e % 500 == 0) begin
      $display("scan: edge %0d at %0t", e, $time);
    end
  endtask

  initial begin
    int failed;
    scan_mode = 1'b1;
    rail_faults = 0;
    clamp_faults = 0;
    probe_faults = 0;
    for (int c = 0; c < CHAINS; c++) begin
      for (int e = 0; e < EDGES; e++) begin
        stream[c][e] = pattern_bit(e);
      end
      mismatches[c] = 0;
      compared[c] = 0;
    end

    // Choose the load so that the probed flops end at their active values
    // A flop at position j holds the bit sent j edges before the load ends,
    // inverted once per inversion up to its QN, and QN is the inverse of the
    // register's value.
    for (int p = 0; p < PROBES; p++) begin
      stream[PROBE_CHAIN[p]][MAX_LENGTH - PROBE_POSITION[p]] = !PROBE_VALUE[p] ^ PROBE_INVERTS[p];
    end
    $display("scan: %0d chains, longest %0d flops, %0d shift edges, %0d probed flops, %0d clamps", CHAINS,
             MAX_LENGTH, EDGES, PROBES, CLAMPS);

    // Load the chains
    @(negedge scan_clk);
    for (int e = 0; e < MAX_LENGTH; e++) begin
      shift(e);
    end

    // Hold the clock low and look at the loaded isolation and rail flops
    clock_on = 1'b0;
    #20;
    for (int p = 0; p < PROBES; p++) begin
      if (probe_qn[p] !== !PROBE_VALUE[p]) begin
        $display("scan: probed flop %0d holds QN %b, expected %b", p, probe_qn[p], !PROBE_VALUE[p]);
        probe_faults++;
      end
    end
    check_test_mode("with the isolation and rail flops active");
    $display("scan: loaded isolation 1 and rail request 0, pwr_req %b, %0d of %0d clamps open", pwr_req,
             $countones(clamp_pass), CLAMPS);

    // Show that the flops would close the clamps and drop the rail outside test mode
    scan_mode = 1'b0;
    #20;
    $display("scan: with scan_mode 0, pwr_req %b, %0d of %0d clamps open", pwr_req, $countones(clamp_pass),
             CLAMPS);
    if (pwr_req !== 1'b0 || clamp_pass !== '0) begin
      $display("scan: the loaded flops do not act outside test mode");
      probe_faults++;
    end
    scan_mode = 1'b1;
    #20;
    clock_on = 1'b1;

    // Shift the load out behind more pattern
    for (int e = MAX_LENGTH; e < EDGES; e++) begin
      shift(e);
    end

    // Report each chain
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan: chain %0d, %0d flops, output %s: %0d bits compared, %0d wrong", CHAIN_PORT[c],
               CHAIN_LENGTH[c], CHAIN_INVERTS[c] ? "inverted" : "true", compared[c], mismatches[c]);
      if (mismatches[c] != 0 || compared[c] < COMPARED) begin
        failed++;
      end
    end
    $display("scan: %0d edges with pwr_req low, %0d with a clamp closed, %0d probe faults", rail_faults,
             clamp_faults, probe_faults);
    if (failed != 0 || rail_faults != 0 || clamp_faults != 0 || probe_faults != 0) begin
      $error("SCAN FAIL: %0d of %0d chains wrong", failed, CHAINS);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
