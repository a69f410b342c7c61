// Unknowns at the clamps over a power cycle
module gorai_power_x;

  timeunit 1ns;
  timeprecision 1ps;

  `include "power_x.svh"

  wire rail_up = gorai_fftc_tb.dut.pwr_ack;
  wire core_clk = gorai_fftc_tb.dut.core_clk;
  wire core_rst_n = gorai_fftc_tb.dut.core_rst_n;

  int power_ups;
  int short_flushes;
  int rail_drops;
  int checked_cycles;
  int clamp_cycles;
  int output_cycles;
  int own_chain_cycles;
  int out_of_reset;
  string seen [string];

  // Count the rail's falls
  initial begin
    power_ups = 0;
    short_flushes = 0;
    rail_drops = 0;
    wait (rail_up === 1'b1);
    forever begin
      @(negedge rail_up);
      rail_drops++;
      $display("%0t: rail down, engine outputs unknown, unknowns shifted into every engine flop", $time);
      @(posedge rail_up);
      $display("%0t: rail up, engine memories unknown", $time);
    end
  end

  // Report each step of the power sequence with its core cycle
  longint unsigned cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;
  always @(gorai_fftc_tb.dut.pwr_req) begin
    $display("%0t: cycle %0d: rail request %s", $time, cycle, gorai_fftc_tb.dut.pwr_req === 1'b1 ? "raised" : "dropped");
  end
  always @(rail_up) begin
    $display("%0t: cycle %0d: regulator acknowledge %b", $time, cycle, rail_up);
  end
  always @(functional_pass) begin
    $display("%0t: cycle %0d: isolation %s", $time, cycle, functional_pass === 1'b1 ? "released" : "asserted");
  end
  always @(gorai_fftc_tb.dut.u_engine_0.core_rst_n) begin
    $display("%0t: cycle %0d: engine reset %s", $time, cycle,
             gorai_fftc_tb.dut.u_engine_0.core_rst_n === 1'b1 ? "released" : "asserted");
  end

  // Name an unknown once, with the time it was first seen
  function automatic void report(string name);
    if (!seen.exists(name)) begin
      seen[name] = $sformatf("%0t", $time);
      if (seen.num() <= 20) begin
        $display("%0t: unknown %s", $time, name);
      end
    end
  endfunction

  // Check every clamp output and top control output between edges, and the
  // data outputs while valid, from eight cycles after the core reset is
  // released
  initial begin
    checked_cycles = 0;
    clamp_cycles = 0;
    output_cycles = 0;
    own_chain_cycles = 0;
    out_of_reset = 0;
  end

  always @(negedge core_clk) begin
    out_of_reset = core_rst_n === 1'b1 ? out_of_reset + 1 : 0;
    if (out_of_reset > 8) begin
      checked_cycles++;
      if ($isunknown(clamp_out)) begin
        clamp_cycles++;
        for (int c = 0; c < CLAMPS; c++) begin
          if ($isunknown(clamp_out[c])) begin
            report({"clamp output of ", clamp_names[c]});
          end
        end
      end
      if ($isunknown({gorai_fftc_tb.dut.s_in_ready, gorai_fftc_tb.dut.r_out_valid, gorai_fftc_tb.dut.ring_in_ready,
                      gorai_fftc_tb.dut.ring_out_valid, gorai_fftc_tb.dut.pwr_req, gorai_fftc_tb.dut.scan_out[31:0]})
          || (gorai_fftc_tb.dut.r_out_valid === 1'b1 && $isunknown(gorai_fftc_tb.dut.r_out_data))
          || (gorai_fftc_tb.dut.ring_out_valid === 1'b1 && $isunknown(gorai_fftc_tb.dut.ring_out_data))) begin
        output_cycles++;
        if ($isunknown(gorai_fftc_tb.dut.s_in_ready)) report("output s_in_ready");
        if ($isunknown(gorai_fftc_tb.dut.r_out_valid)) report("output r_out_valid");
        if (gorai_fftc_tb.dut.r_out_valid === 1'b1 && $isunknown(gorai_fftc_tb.dut.r_out_data)) begin
          report("output r_out_data while valid");
        end
        if ($isunknown(gorai_fftc_tb.dut.ring_in_ready)) report("output ring_in_ready");
        if ($isunknown(gorai_fftc_tb.dut.ring_out_valid)) report("output ring_out_valid");
        if (gorai_fftc_tb.dut.ring_out_valid === 1'b1 && $isunknown(gorai_fftc_tb.dut.ring_out_data)) begin
          report("output ring_out_data while valid");
        end
        if ($isunknown(gorai_fftc_tb.dut.pwr_req)) report("output pwr_req");
        for (int i = 0; i < 32; i++) begin
          if ($isunknown(gorai_fftc_tb.dut.scan_out[i])) report($sformatf("output scan_out[%0d]", i));
        end
      end

      // Note the top's own chain ends, which no clamp guards
      if ($isunknown(gorai_fftc_tb.dut.scan_out[37:32])) begin
        own_chain_cycles++;
      end
    end
  end

  // Summarize when the testbench ends
  final begin
    $display("power_x: %0d rail drops, %0d engine power-ups, %0d with a short flush", rail_drops, power_ups,
             short_flushes);
    $display("power_x: %0d cycles checked, %0d with an unknown clamp output, %0d with an unknown top output",
             checked_cycles, clamp_cycles, output_cycles);
    $display("power_x: %0d cycles with an unknown end of the top's own chains (scan_out[37:32], not judged)",
             own_chain_cycles);
    $display("power_x: %0d clamp outputs and 37 top outputs checked in every cycle (r_out_data and ring_out_data while valid)",
             CLAMPS);
    foreach (seen[name]) begin
      $display("power_x: unknown %s, first at %s", name, seen[name]);
    end
    if (rail_drops == 0 || power_ups != 8 * (rail_drops + 1) || short_flushes != 0 || checked_cycles == 0
        || clamp_cycles != 0 || output_cycles != 0) begin
      $display("POWER_X FAIL");
    end else begin
      $display("POWER_X PASS");
    end
  end

endmodule
