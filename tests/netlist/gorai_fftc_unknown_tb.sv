// Cluster control outputs after reset
module gorai_fftc_unknown_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 16;
  localparam int RUN_NS = 6000;

  // Power state and a bank word, by their RTL or netlist names
  `include "unknown_probes.svh"

  logic        core_clk;
  logic        ring_clk;
  logic        core_rst_n;
  logic        ring_rst_n;
  logic        s_in_ready;
  logic [63:0] r_out_data;
  logic        r_out_valid;
  logic        ring_in_ready;
  logic        ring_out_valid;
  logic [63:0] ring_out_data;
  logic        pwr_req;
  logic        pwr_ack;
  logic [37:0] scan_out;

  // Run both clocks apart, as the testbench does
  initial begin
    core_clk = 1'b0;
    forever #0.588 core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.1;
    forever #5 ring_clk = ~ring_clk;
  end

  // Hold every input idle and the consumers ready
  gorai_fftc dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .s_in_data      (64'd0),
    .s_in_valid     (1'b0),
    .s_in_ready     (s_in_ready),
    .r_out_data     (r_out_data),
    .r_out_valid    (r_out_valid),
    .r_out_ready    (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (64'd0),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (1'b1),
    .pwr_req        (pwr_req),
    .pwr_ack        (pwr_ack),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (38'd0),
    .scan_out       (scan_out)
  );

  board_regulator u_regulator (
    .ring_clk     (ring_clk),
    .delay_cycles (12),
    .pwr_req      (pwr_req),
    .pwr_ack      (pwr_ack)
  );

  // Name every control output that holds an unknown, and a data output
  // only while its valid is 1
  function automatic string unknown_outputs();
    string names;
    names = "";
    if ($isunknown(s_in_ready)) names = {names, " s_in_ready"};
    if ($isunknown(r_out_valid)) names = {names, " r_out_valid"};
    if (r_out_valid === 1'b1 && $isunknown(r_out_data)) names = {names, " r_out_data"};
    if ($isunknown(ring_in_ready)) names = {names, " ring_in_ready"};
    if ($isunknown(ring_out_valid)) names = {names, " ring_out_valid"};
    if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) names = {names, " ring_out_data"};
    if ($isunknown(pwr_req)) names = {names, " pwr_req"};
    for (int i = 0; i < 38; i++) begin
      if ($isunknown(scan_out[i])) names = {names, $sformatf(" scan_out[%0d]", i)};
    end
    return names;
  endfunction

  // Check between core edges once the reset has acted in both domains
  int    checked;
  int    unknown_cycles;
  bit    checking;
  string reported;

  always @(negedge core_clk) begin
    string names;
    if (checking) begin
      checked++;
      names = unknown_outputs();
      if (names != "") begin
        unknown_cycles++;
        if (names != reported) begin
          $display("%0t: unknown:%s", $time, names);
          reported = names;
        end
      end
    end
  end

  // Assert both resets from the start with the clocks running, then watch
  // the power-on that follows
  initial begin
    checked = 0;
    unknown_cycles = 0;
    checking = 1'b0;
    reported = "";
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // Confirm the start from unknown, which a two-state run would not give
    #0.1;
    if (!$isunknown(`POWER_STATE) || !$isunknown(`ENGINE_WORD)) begin
      $error("UNKNOWN FAIL: registers or memories did not start unknown");
    end else begin
      $display("registers and memories start unknown");
    end

    repeat (2) @(posedge ring_clk);
    checking = 1'b1;

    // Release both resets between edges
    repeat (RESET_CYCLES) @(posedge ring_clk);
    #2.3;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("%0t: resets released after %0d ring cycles", $time, RESET_CYCLES);

    #(RUN_NS);
    $display("%0t: power state %0d, pwr_req %b, pwr_ack %b, s_in_ready %b, ring_in_ready %b", $time,
             `POWER_STATE, pwr_req, pwr_ack, s_in_ready, ring_in_ready);
    $display("checked %0d core cycles, %0d with an unknown output", checked, unknown_cycles);
    if (`POWER_STATE !== 4'd5) begin
      $error("UNKNOWN FAIL: the power-on after reset did not reach ON");
    end else if (unknown_cycles != 0) begin
      $error("UNKNOWN FAIL: outputs unknown after reset");
    end else begin
      $display("UNKNOWN PASS");
    end
    $finish;
  end

endmodule
