// SIMD engine
module gorai_engine (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Control and status
  input  logic [2:0]  ctl_position,
  input  logic        ctl_run,
  input  logic        ctl_join,
  input  logic        ctl_drained_all,
  output logic        ctl_busy,
  output logic        ctl_drained,
  output logic        ctl_error,
  output logic        ctl_stop,

  // Register port
  input  logic        cfg_req_valid,
  input  logic        cfg_req_write,
  input  logic [11:0] cfg_req_addr,
  input  logic [31:0] cfg_req_wdata,
  output logic        cfg_rsp_valid,
  output logic [31:0] cfg_rsp_rdata,

  // Shared-memory master
  output logic        smm_req_valid,
  output logic        smm_req_write,
  output logic        smm_req_exchange,
  output logic [2:0]  smm_req_bank,
  output logic [7:0]  smm_req_addr,
  output logic [63:0] smm_req_wdata,
  input  logic        smm_req_credit,
  input  logic        smm_rsp_valid,
  input  logic [63:0] smm_rsp_rdata,

  // Shared-memory bank
  input  logic        smb_req_valid,
  input  logic        smb_req_write,
  input  logic        smb_req_exchange,
  input  logic [7:0]  smb_req_addr,
  input  logic [63:0] smb_req_wdata,
  output logic        smb_rsp_valid,
  output logic [63:0] smb_rsp_rdata,

  // Stage chain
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

  // Scan
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic clk;
  logic rst_n;

  assign clk = core_clk;
  assign rst_n = core_rst_n;

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Register the control inputs
  logic [2:0] position;
  logic       run;
  logic       join_started;
  logic       drained_all;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
      run <= 1'b0;
      join_started <= 1'b0;
      drained_all <= 1'b0;
    end else begin
      position <= ctl_position;
      run <= ctl_run;
      join_started <= ctl_join;
      drained_all <= ctl_drained_all;
    end
  end

  // Arm the checks once a reset has been seen
  // A simulation that starts from random state would otherwise judge the
  // power-up contents before the reset reaches this block. Synthesis drops the
  // flag with the assertions that read it.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Run the program
  logic        start;
  logic        busy;
  logic [1:0]  phase;
  logic        transform_done;
  logic        phase2_start;
  logic [5:0]  fetch_pc;
  logic [6:0]  fetch_outer;
  logic [6:0]  fetch_inner;
  logic        fault_instruction;
  logic        fault_destination;
  logic        fault_loop;
  logic        sequencer_program_enable;
  logic [5:0]  sequencer_program_address;
  logic [27:0] program_word;
  logic        exchange_landed;
  logic        exchange_consume;
  logic        sequencer_dm_read;
  logic [6:0]  sequencer_dm_word;
  logic        issue;
  logic        capture;
  logic [2:0]  a_source;
  logic [2:0]  b_source;
  logic [2:0]  c_source;
  logic [3:0]  a_register;
  logic [3:0]  b_register;
  logic [3:0]  c_register;
  logic        neg_j;
  logic        subtract;
  logic        halve;
  logic        c_forward;
  logic        c_zero;
  logic        load;
  logic        load_half;
  logic [3:0]  load_register;
  logic        sm_heads_valid;
  logic        sm_pop;
  logic [3:0]  write_free;
  logic        rf_write;
  logic [3:0]  rf_write_register;
  logic        dm_write;
  logic [6:0]  dm_write_word;
  logic        dm_write_half;
  logic        sm_write;
  logic [2:0]  sm_write_bank;
  logic [7:0]  sm_write_address;
  logic        sm_write_exchange;

  gorai_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .position          (position),
    .start             (start),
    .busy              (busy),
    .phase             (phase),
    .transform_done    (transform_done),
    .phase2_start      (phase2_start),
    .fetch_pc          (fetch_pc),
    .fetch_outer       (fetch_outer),
    .fetch_inner       (fetch_inner),
    .fault_instruction (fault_instruction),
    .fault_destination (fault_destination),
    .fault_loop        (fault_loop),
    .program_enable    (sequencer_program_enable),
    .program_address   (sequencer_program_address),
    .program_word      (program_word),
    .drained_all       (drained_all),
    .exchange_landed   (exchange_landed),
    .exchange_consume  (exchange_consume),
    .dm_read_enable    (sequencer_dm_read),
    .dm_read_word      (sequencer_dm_word),
    .issue             (issue),
    .capture           (capture),
    .a_source          (a_source),
    .b_source          (b_source),
    .c_source          (c_source),
    .a_register        (a_register),
    .b_register        (b_register),
    .c_register        (c_register),
    .neg_j             (neg_j),
    .subtract          (subtract),
    .halve             (halve),
    .c_forward         (c_forward),
    .c_zero            (c_zero),
    .load              (load),
    .load_half         (load_half),
    .load_register     (load_register),
    .sm_heads_valid    (sm_heads_valid),
    .sm_pop            (sm_pop),
    .write_free        (write_free),
    .rf_write          (rf_write),
    .rf_write_register (rf_write_register),
    .dm_write          (dm_write),
    .dm_write_word     (dm_write_word),
    .dm_write_half     (dm_write_half),
    .sm_write          (sm_write),
    .sm_write_bank     (sm_write_bank),
    .sm_write_address  (sm_write_address),
    .sm_write_exchange (sm_write_exchange)
  );

  // Answer register accesses
  logic        stop;
  logic        error;
  logic        access_pending;
  logic        cfg_program_enable;
  logic        cfg_program_write;
  logic [5:0]  cfg_program_address;
  logic [27:0] cfg_program_data;
  logic        cfg_dm_read;
  logic [6:0]  cfg_dm_word;
  logic        cfg_dm_half;
  logic        cfg_dm_lane;
  logic        cfg_dm_write;
  logic [31:0] cfg_dm_data;
  logic        input_ready;
  logic        framing_error;
  logic [63:0] dm_read_data [2];

  gorai_cfg u_cfg (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_req_valid     (cfg_req_valid),
    .cfg_req_write     (cfg_req_write),
    .cfg_req_addr      (cfg_req_addr),
    .cfg_req_wdata     (cfg_req_wdata),
    .cfg_rsp_valid     (cfg_rsp_valid),
    .cfg_rsp_rdata     (cfg_rsp_rdata),
    .position          (position),
    .busy              (busy),
    .phase             (phase),
    .drained           (ctl_drained),
    .input_ready       (input_ready),
    .fetch_pc          (fetch_pc),
    .fetch_outer       (fetch_outer),
    .fetch_inner       (fetch_inner),
    .transform_done    (transform_done),
    .fault_instruction (fault_instruction),
    .fault_destination (fault_destination),
    .fault_loop        (fault_loop),
    .fault_framing     (framing_error),
    .stop              (stop),
    .error             (error),
    .access_pending    (access_pending),
    .program_enable    (cfg_program_enable),
    .program_write     (cfg_program_write),
    .program_address   (cfg_program_address),
    .program_data      (cfg_program_data),
    .program_word      (program_word),
    .dm_read_enable    (cfg_dm_read),
    .dm_word           (cfg_dm_word),
    .dm_half           (cfg_dm_half),
    .dm_lane           (cfg_dm_lane),
    .dm_read_data_0    (dm_read_data[0]),
    .dm_read_data_1    (dm_read_data[1]),
    .dm_write          (cfg_dm_write),
    .dm_write_data     (cfg_dm_data),
    .dm_write_allowed  (!dm_write)
  );

  assign ctl_busy = busy;
  assign ctl_error = error;
  assign ctl_stop = stop;

  // Start when the input is in place and no register access is open
  // A set stop bit holds the engine unless the top reports that another
  // stopped engine has started this transform (ctl_join). The engine then
  // joins it, so that a stop reaches every engine at the same boundary.
  assign start = run && input_ready && (!stop || join_started) && !access_pending && !busy;

  // Share the program memory with the register port while idle
  gorai_prog_ram u_program (
    .clk        (clk),
    .enable     (sequencer_program_enable || cfg_program_enable),
    .write      (cfg_program_enable && cfg_program_write),
    .addr       (busy ? sequencer_program_address : cfg_program_address),
    .write_data (cfg_program_data),
    .read_data  (program_word)
  );

  // Queue shared-memory requests
  logic        result_written;
  logic [63:0] sm_head [2];
  logic        input_request;
  logic [6:0]  input_address;
  logic [63:0] input_data;
  logic        input_full;
  logic        input_grant;
  logic        mover_request;
  logic [6:0]  mover_address;
  logic        mover_grant;
  logic        mover_response;
  logic        drain_request;
  logic [6:0]  drain_address;
  logic        drain_grant;
  logic        drain_response;
  logic [63:0] response_data;
  logic [31:0] result [2];

  gorai_smm u_smm (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (scan_en),
    .position          (position),
    .pipeline_write    (sm_write),
    .pipeline_bank     (sm_write_bank),
    .pipeline_address  (sm_write_address),
    .pipeline_exchange (sm_write_exchange),
    .pipeline_data     ({result[1], result[0]}),
    .write_free        (write_free),
    .result_written    (result_written),
    .prefetch_start    (phase2_start),
    .sm_pop            (sm_pop),
    .sm_heads_valid    (sm_heads_valid),
    .sm_head_0         (sm_head[0]),
    .sm_head_1         (sm_head[1]),
    .input_request     (input_request),
    .input_address     (input_address),
    .input_data        (input_data),
    .input_full        (input_full),
    .input_grant       (input_grant),
    .mover_request     (mover_request),
    .mover_address     (mover_address),
    .mover_grant       (mover_grant),
    .mover_response    (mover_response),
    .drain_request     (drain_request),
    .drain_address     (drain_address),
    .drain_grant       (drain_grant),
    .drain_response    (drain_response),
    .response_data     (response_data),
    .smm_req_valid     (smm_req_valid),
    .smm_req_write     (smm_req_write),
    .smm_req_exchange  (smm_req_exchange),
    .smm_req_bank      (smm_req_bank),
    .smm_req_addr      (smm_req_addr),
    .smm_req_wdata     (smm_req_wdata),
    .smm_req_credit    (smm_req_credit),
    .smm_rsp_valid     (smm_rsp_valid),
    .smm_rsp_rdata     (smm_rsp_rdata)
  );

  // Join the stage chain
  logic        take_valid;
  logic [63:0] take_data;
  logic        take_last;
  logic        take_ready;
  logic        drain_valid;
  logic [63:0] drain_data;
  logic        drain_last;
  logic        drain_ready;

  gorai_engine_chain u_chain (
    .clk             (clk),
    .rst_n           (rst_n),
    .position        (position),
    .fifo_in_valid   (fifo_in_valid),
    .fifo_in_data    (fifo_in_data),
    .fifo_in_result  (fifo_in_result),
    .fifo_in_last    (fifo_in_last),
    .fifo_in_ready   (fifo_in_ready),
    .fifo_out_valid  (fifo_out_valid),
    .fifo_out_data   (fifo_out_data),
    .fifo_out_result (fifo_out_result),
    .fifo_out_last   (fifo_out_last),
    .fifo_out_ready  (fifo_out_ready),
    .take_valid      (take_valid),
    .take_data       (take_data),
    .take_last       (take_last),
    .take_ready      (take_ready),
    .result_valid    (drain_valid),
    .result_data     (drain_data),
    .result_last     (drain_last),
    .result_ready    (drain_ready)
  );

  // Fill the input ring and move it on
  logic        move_write;
  logic [6:0]  move_word;
  logic        move_half;
  logic [63:0] move_data;

  gorai_mover u_mover (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (scan_en),
    .take_valid     (take_valid),
    .take_data      (take_data),
    .take_last      (take_last),
    .take_ready     (take_ready),
    .input_request  (input_request),
    .input_address  (input_address),
    .input_data     (input_data),
    .input_full     (input_full),
    .input_grant    (input_grant),
    .mover_request  (mover_request),
    .mover_address  (mover_address),
    .mover_grant    (mover_grant),
    .mover_response (mover_response),
    .response_data  (response_data),
    .move_write     (move_write),
    .move_word      (move_word),
    .move_half      (move_half),
    .move_data      (move_data),
    .move_allowed   (!dm_write && !cfg_dm_write),
    .start          (start),
    .release_memory (phase2_start),
    .input_ready    (input_ready),
    .framing_error  (framing_error)
  );

  // Drain the results
  gorai_drainer u_drainer (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (scan_en),
    .start          (phase2_start),
    .result_written (result_written),
    .drain_request  (drain_request),
    .drain_address  (drain_address),
    .drain_grant    (drain_grant),
    .drain_response (drain_response),
    .response_data  (response_data),
    .result_valid   (drain_valid),
    .result_data    (drain_data),
    .result_last    (drain_last),
    .result_ready   (drain_ready),
    .drained        (ctl_drained)
  );

  // Serve the own bank
  gorai_engine_bank u_bank (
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

  // Compute in the lanes
  for (genvar lane = 0; lane < gorai_pkg::LANES; lane++) begin : g_lane
    logic        external_write;
    logic [1:0]  external_halves;
    logic [63:0] external_data;
    logic [31:0] move_sample;
    logic        result_valid;

    // Take the mover's sample, or a register write to this lane
    assign move_sample = lane[0] ? move_data[63:32] : move_data[31:0];
    assign external_write = move_write || (cfg_dm_write && cfg_dm_lane == 1'(lane));
    assign external_halves = move_write ? (move_half ? 2'b10 : 2'b01) : (cfg_dm_half ? 2'b10 : 2'b01);
    assign external_data = move_write ? {move_sample, move_sample} : {cfg_dm_data, cfg_dm_data};

    gorai_lane u_lane (
      .clk               (clk),
      .rst_n             (rst_n),
      .test_enable       (scan_en),
      .dm_read_enable    (busy ? sequencer_dm_read : cfg_dm_read),
      .dm_read_word      (busy ? sequencer_dm_word : cfg_dm_word),
      .dm_read_data      (dm_read_data[lane]),
      .issue             (issue),
      .capture           (capture),
      .a_source          (a_source),
      .b_source          (b_source),
      .c_source          (c_source),
      .a_register        (a_register),
      .b_register        (b_register),
      .c_register        (c_register),
      .sm_head           (sm_head[lane]),
      .neg_j             (neg_j),
      .subtract          (subtract),
      .halve             (halve),
      .c_forward         (c_forward),
      .c_zero            (c_zero),
      .load              (load),
      .load_half         (load_half),
      .load_register     (load_register),
      .rf_write          (rf_write),
      .rf_write_register (rf_write_register),
      .dm_write          (dm_write),
      .dm_write_word     (dm_write_word),
      .dm_write_half     (dm_write_half),
      .result_valid      (result_valid),
      .result            (result[lane]),
      .external_write    (external_write),
      .external_word     (move_write ? move_word : cfg_dm_word),
      .external_halves   (external_halves),
      .external_data     (external_data)
    );

    // Check the lane's write-back against the sequencer's shadow pipeline
    result_aligned: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
                                     (rf_write || dm_write || sm_write) |-> result_valid)
      else $error("result write without a lane result");
  end

endmodule
