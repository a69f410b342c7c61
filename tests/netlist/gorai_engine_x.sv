// Engine netlist with its state lost while the rail is down
module gorai_engine (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [2:0]  ctl_position,
  input  logic        ctl_run,
  input  logic        ctl_join,
  input  logic        ctl_drained_all,
  output logic        ctl_busy,
  output logic        ctl_drained,
  output logic        ctl_error,
  output logic        ctl_stop,
  input  logic        cfg_req_valid,
  input  logic        cfg_req_write,
  input  logic [11:0] cfg_req_addr,
  input  logic [31:0] cfg_req_wdata,
  output logic        cfg_rsp_valid,
  output logic [31:0] cfg_rsp_rdata,
  output logic        smm_req_valid,
  output logic        smm_req_write,
  output logic        smm_req_exchange,
  output logic [2:0]  smm_req_bank,
  output logic [7:0]  smm_req_addr,
  output logic [63:0] smm_req_wdata,
  input  logic        smm_req_credit,
  input  logic        smm_rsp_valid,
  input  logic [63:0] smm_rsp_rdata,
  input  logic        smb_req_valid,
  input  logic        smb_req_write,
  input  logic        smb_req_exchange,
  input  logic [7:0]  smb_req_addr,
  input  logic [63:0] smb_req_wdata,
  output logic        smb_rsp_valid,
  output logic [63:0] smb_rsp_rdata,
  input  logic        fifo_in_valid,
  input  logic [63:0] fifo_in_data,
  input  logic        fifo_in_result,
  input  logic        fifo_in_last,
  output logic        fifo_in_ready,
  output logic        fifo_out_valid,
  output logic [63:0] fifo_out_data,
  output logic        fifo_out_result,
  output logic        fifo_out_last,
  input  logic        fifo_out_ready,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  `include "engine_x.svh"

  localparam int OUTPUT_BITS = 4 + 1 + 32 + 3 + 3 + 8 + 64 + 1 + 64 + 1 + 1 + 64 + 1 + 1 + 4;

  logic                   rail_up;
  logic [OUTPUT_BITS-1:0] outputs;
  logic                   shift_unknown;
  int                     flush_cycles;

  // Shift unknowns through every chain while the rail is down
  // Every engine flop is a scan flop, so a flush longer than the longest
  // chain leaves them all unknown, as flops are when the rail comes back.
  assign rail_up = gorai_power_x.rail_up === 1'b1;
  assign shift_unknown = !rail_up;

  always @(posedge core_clk) begin
    if (shift_unknown) begin
      flush_cycles <= flush_cycles + 1;
    end
  end

  // Lose the memories as the rail rises, and record how far the flush went
  // The first rise needs no flush, because the run starts from unknown.
  initial begin
    int rises;
    rises = 0;
    flush_cycles = 0;
    forever begin
      @(posedge rail_up);
      if (rises > 0) begin
        $display("%0t: %m comes up with %0d of %0d output flop bits known", $time,
                 OUTPUT_BITS - $countbits(outputs, 1'bx), OUTPUT_BITS);
      end
      lose_memories();
      gorai_power_x.power_ups++;
      rises++;
      if (rises > 1 && flush_cycles < LONGEST_CHAIN) begin
        gorai_power_x.short_flushes++;
        $display("%0t: %m flushed for %0d cycles, shorter than its longest chain of %0d", $time, flush_cycles,
                 LONGEST_CHAIN);
      end
      flush_cycles = 0;
    end
  end

  gorai_engine_netlist u_netlist (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ctl_position     (ctl_position),
    .ctl_run          (ctl_run),
    .ctl_join         (ctl_join),
    .ctl_drained_all  (ctl_drained_all),
    .ctl_busy         (outputs[0]),
    .ctl_drained      (outputs[1]),
    .ctl_error        (outputs[2]),
    .ctl_stop         (outputs[3]),
    .cfg_req_valid    (cfg_req_valid),
    .cfg_req_write    (cfg_req_write),
    .cfg_req_addr     (cfg_req_addr),
    .cfg_req_wdata    (cfg_req_wdata),
    .cfg_rsp_valid    (outputs[4]),
    .cfg_rsp_rdata    (outputs[36:5]),
    .smm_req_valid    (outputs[37]),
    .smm_req_write    (outputs[38]),
    .smm_req_exchange (outputs[39]),
    .smm_req_bank     (outputs[42:40]),
    .smm_req_addr     (outputs[50:43]),
    .smm_req_wdata    (outputs[114:51]),
    .smm_req_credit   (smm_req_credit),
    .smm_rsp_valid    (smm_rsp_valid),
    .smm_rsp_rdata    (smm_rsp_rdata),
    .smb_req_valid    (smb_req_valid),
    .smb_req_write    (smb_req_write),
    .smb_req_exchange (smb_req_exchange),
    .smb_req_addr     (smb_req_addr),
    .smb_req_wdata    (smb_req_wdata),
    .smb_rsp_valid    (outputs[115]),
    .smb_rsp_rdata    (outputs[179:116]),
    .fifo_in_valid    (fifo_in_valid),
    .fifo_in_data     (fifo_in_data),
    .fifo_in_result   (fifo_in_result),
    .fifo_in_last     (fifo_in_last),
    .fifo_in_ready    (outputs[180]),
    .fifo_out_valid   (outputs[181]),
    .fifo_out_data    (outputs[245:182]),
    .fifo_out_result  (outputs[246]),
    .fifo_out_last    (outputs[247]),
    .fifo_out_ready   (fifo_out_ready),
    .scan_en          (shift_unknown ? 1'b1 : scan_en),
    .scan_in          (shift_unknown ? 4'bxxxx : scan_in),
    .scan_out         (outputs[251:248])
  );

  // Drive unknown outputs while the rail is down
  assign {scan_out, fifo_out_last, fifo_out_result, fifo_out_data, fifo_out_valid, fifo_in_ready,
          smb_rsp_rdata, smb_rsp_valid, smm_req_wdata, smm_req_addr, smm_req_bank, smm_req_exchange,
          smm_req_write, smm_req_valid, cfg_rsp_rdata, cfg_rsp_valid, ctl_stop, ctl_error, ctl_drained,
          ctl_busy} = rail_up ? outputs : {OUTPUT_BITS{1'bx}};

endmodule
