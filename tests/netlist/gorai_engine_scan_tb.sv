// Engine scan shift
module gorai_engine_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "scan_chains.svh"

  localparam int COMPARED = 300;
  localparam int EDGES = MAX_LENGTH + COMPARED;

  logic       scan_clk;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // Run the shift clock at 10 ns
  initial begin
    scan_clk = 1'b0;
    forever #5 scan_clk = ~scan_clk;
  end

  // Hold the functional inputs idle
  gorai_engine dut (
    .core_clk         (scan_clk),
    .core_rst_n       (1'b1),
    .ctl_position     (3'd0),
    .ctl_run          (1'b0),
    .ctl_join         (1'b0),
    .ctl_drained_all  (1'b0),
    .ctl_busy         (),
    .ctl_drained      (),
    .ctl_error        (),
    .ctl_stop         (),
    .cfg_req_valid    (1'b0),
    .cfg_req_write    (1'b0),
    .cfg_req_addr     (12'd0),
    .cfg_req_wdata    (32'd0),
    .cfg_rsp_valid    (),
    .cfg_rsp_rdata    (),
    .smm_req_valid    (),
    .smm_req_write    (),
    .smm_req_exchange (),
    .smm_req_bank     (),
    .smm_req_addr     (),
    .smm_req_wdata    (),
    .smm_req_credit   (1'b0),
    .smm_rsp_valid    (1'b0),
    .smm_rsp_rdata    (64'd0),
    .smb_req_valid    (1'b0),
    .smb_req_write    (1'b0),
    .smb_req_exchange (1'b0),
    .smb_req_addr     (8'd0),
    .smb_req_wdata    (64'd0),
    .smb_rsp_valid    (),
    .smb_rsp_rdata    (),
    .fifo_in_valid    (1'b0),
    .fifo_in_data     (64'd0),
    .fifo_in_result   (1'b0),
    .fifo_in_last     (1'b0),
    .fifo_in_ready    (),
    .fifo_out_valid   (),
    .fifo_out_data    (),
    .fifo_out_result  (),
    .fifo_out_last    (),
    .fifo_out_ready   (1'b0),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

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

  initial begin
    int failed;
    for (int c = 0; c < CHAINS; c++) begin
      for (int e = 0; e < EDGES; e++) begin
        stream[c][e] = pattern_bit(e);
      end
      mismatches[c] = 0;
      compared[c] = 0;
    end
    $display("scan: %0d chains, longest %0d flops, %0d shift edges", CHAINS, MAX_LENGTH, EDGES);

    // Shift, and compare each bit once it has passed its whole chain
    for (int e = 0; e < EDGES; e++) begin
      @(negedge scan_clk);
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
      if (e % 500 == 0) begin
        $display("scan: edge %0d at %0t", e, $time);
      end
    end
    @(negedge scan_clk);

    // Report each chain
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan: chain %0d, %0d flops, output %s: %0d bits compared, %0d wrong", CHAIN_PORT[c],
               CHAIN_LENGTH[c], CHAIN_INVERTS[c] ? "inverted" : "true", compared[c], mismatches[c]);
      if (mismatches[c] != 0 || compared[c] < COMPARED) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
