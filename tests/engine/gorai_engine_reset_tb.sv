// Engine outputs after reset
module gorai_engine_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ENGINES = 8;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 400;

  // Clock
  logic core_clk;
  logic core_rst_n;

  initial begin
    core_clk = 1'b0;
    forever #0.588 core_clk = ~core_clk;
  end

  // Engines at every position, inputs idle
  int unknown_cycles;

  for (genvar p = 0; p < ENGINES; p++) begin : g_engine
    logic        ctl_busy;
    logic        ctl_drained;
    logic        ctl_error;
    logic        ctl_stop;
    logic        cfg_rsp_valid;
    logic [31:0] cfg_rsp_rdata;
    logic        smm_req_valid;
    logic        smm_req_write;
    logic        smm_req_exchange;
    logic [2:0]  smm_req_bank;
    logic [7:0]  smm_req_addr;
    logic [63:0] smm_req_wdata;
    logic        smb_rsp_valid;
    logic [63:0] smb_rsp_rdata;
    logic        fifo_in_ready;
    logic        fifo_out_valid;
    logic [63:0] fifo_out_data;
    logic        fifo_out_result;
    logic        fifo_out_last;
    logic [3:0]  scan_out;

    gorai_engine u_engine (
      .core_clk         (core_clk),
      .core_rst_n       (core_rst_n),
      .ctl_position     (3'(p)),
      .ctl_run          (1'b0),
      .ctl_join         (1'b0),
      .ctl_drained_all  (1'b1),
      .ctl_busy         (ctl_busy),
      .ctl_drained      (ctl_drained),
      .ctl_error        (ctl_error),
      .ctl_stop         (ctl_stop),
      .cfg_req_valid    (1'b0),
      .cfg_req_write    (1'b0),
      .cfg_req_addr     (12'd0),
      .cfg_req_wdata    (32'd0),
      .cfg_rsp_valid    (cfg_rsp_valid),
      .cfg_rsp_rdata    (cfg_rsp_rdata),
      .smm_req_valid    (smm_req_valid),
      .smm_req_write    (smm_req_write),
      .smm_req_exchange (smm_req_exchange),
      .smm_req_bank     (smm_req_bank),
      .smm_req_addr     (smm_req_addr),
      .smm_req_wdata    (smm_req_wdata),
      .smm_req_credit   (1'b0),
      .smm_rsp_valid    (1'b0),
      .smm_rsp_rdata    (64'd0),
      .smb_req_valid    (1'b0),
      .smb_req_write    (1'b0),
      .smb_req_exchange (1'b0),
      .smb_req_addr     (8'd0),
      .smb_req_wdata    (64'd0),
      .smb_rsp_valid    (smb_rsp_valid),
      .smb_rsp_rdata    (smb_rsp_rdata),
      .fifo_in_valid    (1'b0),
      .fifo_in_data     (64'd0),
      .fifo_in_result   (1'b0),
      .fifo_in_last     (1'b0),
      .fifo_in_ready    (fifo_in_ready),
      .fifo_out_valid   (fifo_out_valid),
      .fifo_out_data    (fifo_out_data),
      .fifo_out_result  (fifo_out_result),
      .fifo_out_last    (fifo_out_last),
      .fifo_out_ready   (1'b1),
      .scan_en          (1'b0),
      .scan_in          (4'd0),
      .scan_out         (scan_out)
    );

    // Name every output that holds an unknown or floating bit
    function automatic string unknown_outputs();
      string names;
      names = "";
      if ($isunknown(ctl_busy)) names = {names, " ctl_busy"};
      if ($isunknown(ctl_drained)) names = {names, " ctl_drained"};
      if ($isunknown(ctl_error)) names = {names, " ctl_error"};
      if ($isunknown(ctl_stop)) names = {names, " ctl_stop"};
      if ($isunknown(cfg_rsp_valid)) names = {names, " cfg_rsp_valid"};
      if ($isunknown(cfg_rsp_rdata)) names = {names, " cfg_rsp_rdata"};
      if ($isunknown(smm_req_valid)) names = {names, " smm_req_valid"};
      if ($isunknown(smm_req_write)) names = {names, " smm_req_write"};
      if ($isunknown(smm_req_exchange)) names = {names, " smm_req_exchange"};
      if ($isunknown(smm_req_bank)) names = {names, " smm_req_bank"};
      if ($isunknown(smm_req_addr)) names = {names, " smm_req_addr"};
      if ($isunknown(smm_req_wdata)) names = {names, " smm_req_wdata"};
      if ($isunknown(smb_rsp_valid)) names = {names, " smb_rsp_valid"};
      if ($isunknown(smb_rsp_rdata)) names = {names, " smb_rsp_rdata"};
      if ($isunknown(fifo_in_ready)) names = {names, " fifo_in_ready"};
      if ($isunknown(fifo_out_valid)) names = {names, " fifo_out_valid"};
      if ($isunknown(fifo_out_data)) names = {names, " fifo_out_data"};
      if ($isunknown(fifo_out_result)) names = {names, " fifo_out_result"};
      if ($isunknown(fifo_out_last)) names = {names, " fifo_out_last"};
      if ($isunknown(scan_out)) names = {names, " scan_out"};
      return names;
    endfunction

    // Check between edges once reset is released
    string reported;

    initial begin
      reported = "";
    end

    always @(negedge core_clk) begin
      string names;
      if (core_rst_n === 1'b1) begin
        names = unknown_outputs();
        if (names != "") begin
          unknown_cycles = unknown_cycles + 1;
          if (names != reported) begin
            $display("position %0d unknown at %0t:%s", p, $time, names);
            reported = names;
          end
        end
      end
    end
  end

  // Hold reset with the clock running, then watch the idle engines
  initial begin
    unknown_cycles = 0;
    core_rst_n = 1'b0;

    // Confirm the start from unknown, which a two-state run would not give
    #0.1;
    if (!$isunknown(g_engine[0].fifo_out_data)
        || !$isunknown(g_engine[0].u_engine.u_bank.u_bank_ram.u_ram.mem[0])) begin
      $error("RESET FAIL: engine registers or memories did not start unknown");
    end else begin
      $display("engine registers and memories start unknown");
    end

    repeat (RESET_CYCLES) @(posedge core_clk);
    core_rst_n <= 1'b1;
    $display("reset held for %0d cycles, released at %0t", RESET_CYCLES, $time);
    repeat (CHECK_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    $display("checked %0d cycles at %0d positions, %0d position-cycles with an unknown output", CHECK_CYCLES,
             ENGINES, unknown_cycles);
    if (unknown_cycles != 0) begin
      $error("RESET FAIL: engine outputs unknown after reset");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
