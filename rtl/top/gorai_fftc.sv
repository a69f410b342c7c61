// Gorai-FFTC cluster top
module gorai_fftc (
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,
  input  logic [63:0] s_in_data,
  input  logic        s_in_valid,
  output logic        s_in_ready,
  output logic [63:0] r_out_data,
  output logic        r_out_valid,
  input  logic        r_out_ready,
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_in_ready,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,
  input  logic        ring_out_ready,
  output logic        pwr_req,
  input  logic        pwr_ack,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [37:0] scan_in,
  output logic [37:0] scan_out
);

  localparam int ENGINES = gorai_pkg::ENGINES;
  localparam int STATIONS = ENGINES + 1;
  localparam int CLAMPED_BITS = 248;

  // Chain position of each engine
  localparam logic [ENGINES-1:0][2:0] POSITION = 24'hF59D10;

  logic core_rst_sync_n;
  logic ring_rst_sync_n;
  logic sample_rst_sync_n;
  logic ring_input_rst_sync_n;

  // Power control
  logic       rail_request;
  logic       rail_ack;
  logic       isolation;
  logic       engine_reset;
  logic       block;
  logic       clear_run;
  logic       engines_up;
  logic       engines_on;
  logic       input_stop;
  logic       power_off_pending;
  logic       power_on_pending;
  logic [3:0] power_state;
  logic       pass;
  logic       engine_available;
  logic       datapath_rst_n;
  logic [ENGINES-1:0] engine_rst_n;

  // Cluster registers
  logic        run;
  logic        power_off_request;
  logic        power_on_request;
  logic        abort_request;
  logic        abort_busy;
  logic        cluster_valid;
  logic        cluster_write;
  logic [15:0] cluster_addr;
  logic [31:0] cluster_wdata;
  logic        cluster_done;
  logic [1:0]  cluster_status;
  logic [31:0] cluster_rdata;

  // Engine status by engine number
  logic [ENGINES-1:0] engine_busy;
  logic [ENGINES-1:0] engine_drained;
  logic [ENGINES-1:0] engine_error;
  logic [ENGINES-1:0] engine_stop;
  logic [ENGINES-1:0] blocked;
  logic               ctl_run;
  logic [ENGINES-1:0] ctl_join;
  logic               ctl_drained_all;

  // Stage chain by position
  logic [ENGINES-1:0]       stage_in_valid;
  logic [ENGINES-1:0][63:0] stage_in_data;
  logic [ENGINES-1:0]       stage_in_result;
  logic [ENGINES-1:0]       stage_in_last;
  logic [ENGINES-1:0]       stage_in_ready;
  logic [ENGINES-1:0]       stage_out_valid;
  logic [ENGINES-1:0][63:0] stage_out_data;
  logic [ENGINES-1:0]       stage_out_result;
  logic [ENGINES-1:0]       stage_out_last;
  logic [ENGINES-1:0]       stage_out_ready;
  logic [ENGINES-1:0]       chain_valid;
  logic [ENGINES-1:0][63:0] chain_data;
  logic [ENGINES-1:0]       chain_result;
  logic [ENGINES-1:0]       chain_last;
  logic [ENGINES-1:0]       chain_ready;

  // Sample input and result output
  logic        input_word_valid;
  logic [63:0] input_word_data;
  logic        input_word_last;
  logic        input_at_boundary;
  logic        input_stopped;
  logic        transform_end;
  logic        transform_dropped;
  logic        transforms_full;
  logic        results_drained;
  logic        result_in_ready;
  logic [15:0] delivered_count;
  logic [15:0] dropped_count;
  logic        result_tag_error;
  logic        result_last_error;

  // Shared memory by position
  logic [ENGINES-1:0]       smm_req_valid;
  logic [ENGINES-1:0]       smm_req_write;
  logic [ENGINES-1:0]       smm_req_exchange;
  logic [ENGINES-1:0][2:0]  smm_req_bank;
  logic [ENGINES-1:0][7:0]  smm_req_addr;
  logic [ENGINES-1:0][63:0] smm_req_wdata;
  logic [ENGINES-1:0]       smm_req_credit;
  logic [ENGINES-1:0]       smm_rsp_valid;
  logic [ENGINES-1:0][63:0] smm_rsp_rdata;
  logic [ENGINES-1:0]       smb_req_valid;
  logic [ENGINES-1:0]       smb_req_write;
  logic [ENGINES-1:0]       smb_req_exchange;
  logic [ENGINES-1:0][7:0]  smb_req_addr;
  logic [ENGINES-1:0][63:0] smb_req_wdata;
  logic [ENGINES-1:0]       smb_rsp_valid;
  logic [ENGINES-1:0][63:0] smb_rsp_rdata;
  logic                     bank_response_mismatch;
  logic                     bank_response_error;

  // Register ring by station
  logic [STATIONS:0]             link_valid;
  logic [STATIONS:0][63:0]       link_data;
  logic [STATIONS:0]             link_ready;
  logic [STATIONS-1:0]           station_block;
  logic [STATIONS-1:0]           station_blocked;
  logic [STATIONS-1:0]           station_request;
  logic [STATIONS-1:0]           station_write;
  logic [STATIONS-1:0][15:0]     station_addr;
  logic [STATIONS-1:0][31:0]     station_wdata;
  logic [STATIONS-1:0]           core_ack;
  logic [STATIONS-1:0]           ring_ack;
  logic [STATIONS-1:0][1:0]      core_status;
  logic [STATIONS-1:0][31:0]     core_rdata;

  // Engine register ports by engine number
  logic [ENGINES-1:0]       cfg_req_valid;
  logic [ENGINES-1:0]       cfg_req_write;
  logic [ENGINES-1:0][15:0] cfg_req_addr;
  logic [ENGINES-1:0][31:0] cfg_req_wdata;
  logic [ENGINES-1:0]       cfg_rsp_valid;
  logic [ENGINES-1:0][31:0] cfg_rsp_rdata;

  // Engine outputs ahead of the clamps by engine number
  logic [ENGINES-1:0]       busy_raw;
  logic [ENGINES-1:0]       drained_raw;
  logic [ENGINES-1:0]       error_raw;
  logic [ENGINES-1:0]       stop_raw;
  logic [ENGINES-1:0]       cfg_rsp_valid_raw;
  logic [ENGINES-1:0][31:0] cfg_rsp_rdata_raw;
  logic [ENGINES-1:0]       smm_req_valid_raw;
  logic [ENGINES-1:0]       smm_req_write_raw;
  logic [ENGINES-1:0]       smm_req_exchange_raw;
  logic [ENGINES-1:0][2:0]  smm_req_bank_raw;
  logic [ENGINES-1:0][7:0]  smm_req_addr_raw;
  logic [ENGINES-1:0][63:0] smm_req_wdata_raw;
  logic [ENGINES-1:0]       smb_rsp_valid_raw;
  logic [ENGINES-1:0][63:0] smb_rsp_rdata_raw;
  logic [ENGINES-1:0]       fifo_in_ready_raw;
  logic [ENGINES-1:0]       fifo_out_valid_raw;
  logic [ENGINES-1:0][63:0] fifo_out_data_raw;
  logic [ENGINES-1:0]       fifo_out_result_raw;
  logic [ENGINES-1:0]       fifo_out_last_raw;
  logic [ENGINES-1:0][3:0]  scan_out_raw;

  // Synchronize both resets
  gorai_reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_rst_sync_n)
  );

  gorai_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_rst_sync_n)
  );

  // Give s_in_ready and the ring input a reset copy of their own
  // The copies keep the ready gates off the main copies' buffer trees. Either
  // copy can release a cycle apart from its main one, which is harmless because
  // s_in_ready also waits for RUN and a frame spends a cycle in the ring input
  // buffer before station 0 can take it.
  gorai_reset_sync u_sample_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (sample_rst_sync_n)
  );

  gorai_reset_sync u_ring_input_reset (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_input_rst_sync_n)
  );

  // Power sequencing
  gorai_power_handshake u_power_handshake (
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .scan_mode       (scan_mode),
    .rail_request    (rail_request),
    .rail_ack        (rail_ack),
    .pwr_req         (pwr_req),
    .pwr_ack         (pwr_ack)
  );

  gorai_power_sequencer u_power_sequencer (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .power_off_request (power_off_request),
    .power_on_request  (power_on_request),
    .rail_ack          (rail_ack),
    .blocked           (blocked),
    .input_stopped     (input_stopped),
    .results_drained   (results_drained),
    .run               (run),
    .rail_request      (rail_request),
    .isolation         (isolation),
    .engine_reset      (engine_reset),
    .block             (block),
    .clear_run         (clear_run),
    .engines_up        (engines_up),
    .engines_on        (engines_on),
    .input_stop        (input_stop),
    .power_off_pending (power_off_pending),
    .power_on_pending  (power_on_pending),
    .state             (power_state)
  );

  // Open the clamps in test mode
  assign pass = !isolation || scan_mode;
  assign engine_available = !isolation && !engine_reset;

  // Register engine and datapath resets
  // The top's engine-facing units reset with the engines, so that queues and
  // credits start empty on both sides after every power-on.
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      datapath_rst_n <= 1'b0;
      engine_rst_n <= '0;
    end else begin
      datapath_rst_n <= !engine_reset;
      engine_rst_n <= {ENGINES{!engine_reset}};
    end
  end

  // Register engine control inputs
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      ctl_run <= 1'b0;
      ctl_drained_all <= 1'b0;
    end else begin
      ctl_run <= run && engines_up;
      ctl_drained_all <= (engine_drained == '1);
    end
  end

  // Let a stopped engine join a transform that another stopped engine started
  // Each engine's start parity flips as its busy rises. No engine gets more
  // than one transform ahead of another, because every transform's exchange
  // needs all eight, so a parity that differs from engine k's belongs to an
  // engine that has started a transform which k has not. ctl_join of k falls
  // two cycles after k's busy rises, so k sees it fall while busy and one
  // join starts one transform.
  logic [ENGINES-1:0] busy_seen;
  logic [ENGINES-1:0] start_parity;

  always_ff @(posedge core_clk) begin
    if (!datapath_rst_n) begin
      busy_seen <= '0;
      start_parity <= '0;
      ctl_join <= '0;
    end else begin
      busy_seen <= engine_busy;
      start_parity <= start_parity ^ (engine_busy & ~busy_seen);
      for (int k = 0; k < ENGINES; k++) begin
        ctl_join[k] <= |(engine_stop & (start_parity ^ {ENGINES{start_parity[k]}}));
      end
    end
  end

  // Sample input at the west edge
  gorai_sample_input u_sample_input (
    .clk               (core_clk),
    .rst_n             (datapath_rst_n),
    .core_rst_sync_n   (sample_rst_sync_n),
    .s_in_data         (s_in_data),
    .s_in_valid        (s_in_valid),
    .s_in_ready        (s_in_ready),
    .enable            (run && engines_up),
    .stop              (input_stop),
    .abort_request     (abort_request),
    .abort_busy        (abort_busy),
    .at_boundary       (input_at_boundary),
    .stopped           (input_stopped),
    .transforms_full   (transforms_full),
    .transform_end     (transform_end),
    .transform_dropped (transform_dropped),
    .word_valid        (input_word_valid),
    .word_data         (input_word_data),
    .word_last         (input_word_last),
    .word_ready        (stage_in_ready[0])
  );

  // Feed each stage FIFO from the position before it
  always_comb begin
    stage_in_valid[0] = input_word_valid;
    stage_in_data[0] = input_word_data;
    stage_in_result[0] = 1'b0;
    stage_in_last[0] = input_word_last;
    for (int k = 1; k < ENGINES; k++) begin
      stage_in_valid[k] = chain_valid[k-1];
      stage_in_data[k] = chain_data[k-1];
      stage_in_result[k] = chain_result[k-1];
      stage_in_last[k] = chain_last[k-1];
    end
  end

  always_comb begin
    for (int k = 0; k < ENGINES - 1; k++) begin
      chain_ready[k] = stage_in_ready[k+1];
    end
    chain_ready[ENGINES-1] = result_in_ready;
  end

  for (genvar k = 0; k < ENGINES; k++) begin : g_stage
    gorai_stage_fifo u_stage_fifo (
      .clk        (core_clk),
      .rst_n      (datapath_rst_n),
      .in_valid   (stage_in_valid[k]),
      .in_data    (stage_in_data[k]),
      .in_result  (stage_in_result[k]),
      .in_last    (stage_in_last[k]),
      .in_ready   (stage_in_ready[k]),
      .out_valid  (stage_out_valid[k]),
      .out_data   (stage_out_data[k]),
      .out_result (stage_out_result[k]),
      .out_last   (stage_out_last[k]),
      .out_ready  (stage_out_ready[k])
    );
  end

  // Result output at the east edge
  gorai_result_output u_result_output (
    .clk               (core_clk),
    .rst_n             (datapath_rst_n),
    .core_rst_sync_n   (core_rst_sync_n),
    .in_valid          (chain_valid[ENGINES-1]),
    .in_data           (chain_data[ENGINES-1]),
    .in_result         (chain_result[ENGINES-1]),
    .in_last           (chain_last[ENGINES-1]),
    .in_ready          (result_in_ready),
    .r_out_data        (r_out_data),
    .r_out_valid       (r_out_valid),
    .r_out_ready       (r_out_ready),
    .transform_end     (transform_end),
    .transform_dropped (transform_dropped),
    .transforms_full   (transforms_full),
    .drained           (results_drained),
    .delivered_count   (delivered_count),
    .dropped_count     (dropped_count),
    .tag_error         (result_tag_error),
    .last_error        (result_last_error)
  );

  // Shared-memory crossbar
  gorai_crossbar #(
    .PORTS   (ENGINES),
    .CREDITS (gorai_pkg::SMM_CREDITS)
  ) u_crossbar (
    .clk              (core_clk),
    .rst_n            (datapath_rst_n),
    .smm_req_valid    (smm_req_valid),
    .smm_req_write    (smm_req_write),
    .smm_req_exchange (smm_req_exchange),
    .smm_req_bank     (smm_req_bank),
    .smm_req_addr     (smm_req_addr),
    .smm_req_wdata    (smm_req_wdata),
    .smm_req_credit   (smm_req_credit),
    .smm_rsp_valid    (smm_rsp_valid),
    .smm_rsp_rdata    (smm_rsp_rdata),
    .smb_req_valid    (smb_req_valid),
    .smb_req_write    (smb_req_write),
    .smb_req_exchange (smb_req_exchange),
    .smb_req_addr     (smb_req_addr),
    .smb_req_wdata    (smb_req_wdata),
    .smb_rsp_valid    (smb_rsp_valid),
    .smb_rsp_rdata    (smb_rsp_rdata),
    .response_error   (bank_response_mismatch)
  );

  // Judge the bank answers only while the clamps pass them
  // A power-off whose drain RUN 0 ends closes the clamps with bank reads in
  // flight, and the clamps then force their answers to 0.
  assign bank_response_error = bank_response_mismatch && pass;

  // Register ring on ring_clk
  gorai_ring_input u_ring_input (
    .clk           (ring_clk),
    .rst_n         (ring_input_rst_sync_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_in_ready (ring_in_ready),
    .out_valid     (link_valid[0]),
    .out_data      (link_data[0]),
    .out_ready     (link_ready[0])
  );

  for (genvar s = 0; s < STATIONS; s++) begin : g_station
    gorai_ring_station #(
      .STATION (4'(s)),
      .ENGINE  (s < ENGINES)
    ) u_station (
      .clk            (ring_clk),
      .rst_n          (ring_rst_sync_n),
      .in_valid       (link_valid[s]),
      .in_data        (link_data[s]),
      .in_ready       (link_ready[s]),
      .out_valid      (link_valid[s+1]),
      .out_data       (link_data[s+1]),
      .out_ready      (link_ready[s+1]),
      .block          (station_block[s]),
      .blocked        (station_blocked[s]),
      .access_request (station_request[s]),
      .access_write   (station_write[s]),
      .access_addr    (station_addr[s]),
      .access_wdata   (station_wdata[s]),
      .access_ack     (ring_ack[s]),
      .access_status  (core_status[s]),
      .access_rdata   (core_rdata[s])
    );

    gorai_sync u_ack_sync (
      .clk      (ring_clk),
      .rst_n    (ring_rst_sync_n),
      .async_in (core_ack[s]),
      .sync_out (ring_ack[s])
    );
  end

  assign ring_out_valid = link_valid[STATIONS] && ring_rst_sync_n;
  assign ring_out_data = link_data[STATIONS];
  assign link_ready[STATIONS] = ring_out_ready;

  // Pass block flags to the engine stations and back
  for (genvar e = 0; e < ENGINES; e++) begin : g_block
    gorai_sync #(
      .RESET_VALUE (1'b1)
    ) u_block_sync (
      .clk      (ring_clk),
      .rst_n    (ring_rst_sync_n),
      .async_in (block),
      .sync_out (station_block[e])
    );

    gorai_sync #(
      .RESET_VALUE (1'b1)
    ) u_blocked_sync (
      .clk      (core_clk),
      .rst_n    (core_rst_sync_n),
      .async_in (station_blocked[e]),
      .sync_out (blocked[e])
    );
  end

  assign station_block[ENGINES] = 1'b0;

  // Core side of the engine stations
  for (genvar e = 0; e < ENGINES; e++) begin : g_station_core
    gorai_station_core u_station_core (
      .clk           (core_clk),
      .rst_n         (core_rst_sync_n),
      .ring_request  (station_request[e]),
      .ring_write    (station_write[e]),
      .ring_addr     (station_addr[e]),
      .ring_wdata    (station_wdata[e]),
      .ring_ack      (core_ack[e]),
      .ring_status   (core_status[e]),
      .ring_rdata    (core_rdata[e]),
      .available     (engine_available),
      .access_valid  (cfg_req_valid[e]),
      .access_write  (cfg_req_write[e]),
      .access_addr   (cfg_req_addr[e]),
      .access_wdata  (cfg_req_wdata[e]),
      .access_done   (cfg_rsp_valid[e]),
      .access_status (2'd0),
      .access_rdata  (cfg_rsp_rdata[e])
    );
  end

  // Core side of the cluster station
  gorai_station_core u_cluster_core (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .ring_request  (station_request[ENGINES]),
    .ring_write    (station_write[ENGINES]),
    .ring_addr     (station_addr[ENGINES]),
    .ring_wdata    (station_wdata[ENGINES]),
    .ring_ack      (core_ack[ENGINES]),
    .ring_status   (core_status[ENGINES]),
    .ring_rdata    (core_rdata[ENGINES]),
    .available     (1'b1),
    .access_valid  (cluster_valid),
    .access_write  (cluster_write),
    .access_addr   (cluster_addr),
    .access_wdata  (cluster_wdata),
    .access_done   (cluster_done),
    .access_status (cluster_status),
    .access_rdata  (cluster_rdata)
  );

  gorai_cluster_regs u_cluster_regs (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .access_valid        (cluster_valid),
    .access_write        (cluster_write),
    .access_addr         (cluster_addr),
    .access_wdata        (cluster_wdata),
    .access_done         (cluster_done),
    .access_status       (cluster_status),
    .access_rdata        (cluster_rdata),
    .run                 (run),
    .power_off_request   (power_off_request),
    .power_on_request    (power_on_request),
    .abort_request       (abort_request),
    .clear_run           (clear_run),
    .run_allowed         (engines_on),
    .power_off_pending   (power_off_pending),
    .power_on_pending    (power_on_pending),
    .abort_busy          (abort_busy),
    .power_state         (power_state),
    .input_idle          (input_at_boundary),
    .blocked             (blocked),
    .engine_busy         (engine_busy),
    .engine_drained      (engine_drained),
    .engine_error        (engine_error),
    .result_tag_error    (result_tag_error),
    .bank_response_error (bank_response_error),
    .result_last_error   (result_last_error),
    .delivered_count     (delivered_count),
    .dropped_count       (dropped_count),
    .engine_positions    (POSITION)
  );

  // Instantiate the north row, west to east
  gorai_engine u_engine_0 (
    .core_clk         (core_clk),
    .core_rst_n       (engine_rst_n[0]),
    .ctl_position     (POSITION[0]),
    .ctl_run          (ctl_run),
    .ctl_join         (ctl_join[0]),
    .ctl_drained_all  (ctl_drained_all),
    .ctl_busy         (busy_raw[0]),
    .ctl_drained      (drained_raw[0]),
    .ctl_error        (error_raw[0]),
    .ctl_stop         (stop_raw[0]),
    .cfg_req_valid    (cfg_req_valid[0]),
    .cfg_req_write    (cfg_req_write[0]),
    .cfg_req_addr     (cfg_req_addr[0][11:0]),
    .cfg_req_wdata    (cfg_req_wdata[0]),
    .cfg_rsp_valid    (cfg_rsp_valid_raw[0]),
    .cfg_rsp_rdata    (cfg_rsp_rdata_raw[0]),
    .smm_req_valid    (smm_req_valid_raw[0]),
    .smm_req_write    (smm_req_write_raw[0]),
    .smm_req_exchange (smm_req_exchange_raw[0]),
    .smm_req_bank     (smm_req_bank_raw[0]),
    .smm_req_addr     (smm_req_addr_raw[0]),
    .smm_req_wdata    (smm_req_wdata_raw[0]),
    .smm_req_credit   (smm_req_credit[POSITION[0]]),
    .smm_rsp_valid    (smm_rsp_valid[POSITION[0]]),
    .smm_rsp_rdata    (smm_rsp_rdata[POSITION[0]]),
    .smb_req_valid    (smb_req_valid[POSITION[0]]),
    .smb_req_write    (smb_req_write[POSITION[0]]),
    .smb_req_exchange (smb_req_exchange[POSITION[0]]),
    .smb_req_addr     (smb_req_addr[POSITION[0]]),
    .smb_req_wdata    (smb_req_wdata[POSITION[0]]),
    .smb_rsp_valid    (smb_rsp_valid_raw[0]),
    .smb_rsp_rdata    (smb_rsp_rdata_raw[0]),
    .fifo_in_valid    (stage_out_valid[POSITION[0]]),
    .fifo_in_data     (stage_out_data[POSITION[0]]),
    .fifo_in_result   (stage_out_result[POSITION[0]]),
    .fifo_in_last     (stage_out_last[POSITION[0]]),
    .fifo_in_ready    (fifo_in_ready_raw[0]),
    .fifo_out_valid   (fifo_out_valid_raw[0]),
    .fifo_out_data    (fifo_out_data_raw[0]),
    .fifo_out_result  (fifo_out_result_raw[0]),
    .fifo_out_last    (fifo_out_last_raw[0]),
    .fifo_out_ready   (chain_ready[POSITION[0]]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out_raw[0])
  );

  gorai_engine u_engine_1 (
    .core_clk         (core_clk),
    .core_rst_n       (engine_rst_n[1]),
    .ctl_position     (POSITION[1]),
    .ctl_run          (ctl_run),
    .ctl_join         (ctl_join[1]),
    .ctl_drained_all  (ctl_drained_all),
    .ctl_busy         (busy_raw[1]),
    .ctl_drained      (drained_raw[1]),
    .ctl_error        (error_raw[1]),
    .ctl_stop         (stop_raw[1]),
    .cfg_req_valid    (cfg_req_valid[1]),
    .cfg_req_write    (cfg_req_write[1]),
    .cfg_req_addr     (cfg_req_addr[1][11:0]),
    .cfg_req_wdata    (cfg_req_wdata[1]),
    .cfg_rsp_valid    (cfg_rsp_valid_raw[1]),
    .cfg_rsp_rdata    (cfg_rsp_rdata_raw[1]),
    .smm_req_valid    (smm_req_valid_raw[1]),
    .smm_req_write    (smm_req_write_raw[1]),
    .smm_req_exchange (smm_req_exchange_raw[1]),
    .smm_req_bank     (smm_req_bank_raw[1]),
    .smm_req_addr     (smm_req_addr_raw[1]),
    .smm_req_wdata    (smm_req_wdata_raw[1]),
    .smm_req_credit   (smm_req_credit[POSITION[1]]),
    .smm_rsp_valid    (smm_rsp_valid[POSITION[1]]),
    .smm_rsp_rdata    (smm_rsp_rdata[POSITION[1]]),
    .smb_req_valid    (smb_req_valid[POSITION[1]]),
    .smb_req_write    (smb_req_write[POSITION[1]]),
    .smb_req_exchange (smb_req_exchange[POSITION[1]]),
    .smb_req_addr     (smb_req_addr[POSITION[1]]),
    .smb_req_wdata    (smb_req_wdata[POSITION[1]]),
    .smb_rsp_valid    (smb_rsp_valid_raw[1]),
    .smb_rsp_rdata    (smb_rsp_rdata_raw[1]),
    .fifo_in_valid    (stage_out_valid[POSITION[1]]),
    .fifo_in_data     (stage_out_data[POSITION[1]]),
    .fifo_in_result   (stage_out_result[POSITION[1]]),
    .fifo_in_last     (stage_out_last[POSITION[1]]),
    .fifo_in_ready    (fifo_in_ready_raw[1]),
    .fifo_out_valid   (fifo_out_valid_raw[1]),
    .fifo_out_data    (fifo_out_data_raw[1]),
    .fifo_out_result  (fifo_out_result_raw[1]),
    .fifo_out_last    (fifo_out_last_raw[1]),
    .fifo_out_ready   (chain_ready[POSITION[1]]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out_raw[1])
  );

  gorai_engine u_engine_2 (
    .core_clk         (core_clk),
    .core_rst_n       (engine_rst_n[2]),
    .ctl_position     (POSITION[2]),
    .ctl_run          (ctl_run),
    .ctl_join         (ctl_join[2]),
    .ctl_drained_all  (ctl_drained_all),
    .ctl_busy         (busy_raw[2]),
    .ctl_drained      (drained_raw[2]),
    .ctl_error        (error_raw[2]),
    .ctl_stop         (stop_raw[2]),
    .cfg_req_valid    (cfg_req_valid[2]),
    .cfg_req_write    (cfg_req_write[2]),
    .cfg_req_addr     (cfg_req_addr[2][11:0]),
    .cfg_req_wdata    (cfg_req_wdata[2]),
    .cfg_rsp_valid    (cfg_rsp_valid_raw[2]),
    .cfg_rsp_rdata    (cfg_rsp_rdata_raw[2]),
    .smm_req_valid    (smm_req_valid_raw[2]),
    .smm_req_write    (smm_req_write_raw[2]),
    .smm_req_exchange (smm_req_exchange_raw[2]),
    .smm_req_bank     (smm_req_bank_raw[2]),
    .smm_req_addr     (smm_req_addr_raw[2]),
    .smm_req_wdata    (smm_req_wdata_raw[2]),
    .smm_req_credit   (smm_req_credit[POSITION[2]]),
    .smm_rsp_valid    (smm_rsp_valid[POSITION[2]]),
    .smm_rsp_rdata    (smm_rsp_rdata[POSITION[2]]),
    .smb_req_valid    (smb_req_valid[POSITION[2]]),
    .smb_req_write    (smb_req_write[POSITION[2]]),
    .smb_req_exchange (smb_req_exchange[POSITION[2]]),
    .smb_req_addr     (smb_req_addr[POSITION[2]]),
    .smb_req_wdata    (smb_req_wdata[POSITION[2]]),
    .smb_rsp_valid    (smb_rsp_valid_raw[2]),
    .smb_rsp_rdata    (smb_rsp_rdata_raw[2]),
    .fifo_in_valid    (stage_out_valid[POSITION[2]]),
    .fifo_in_data     (stage_out_data[POSITION[2]]),
    .fifo_in_result   (stage_out_result[POSITION[2]]),
    .fifo_in_last     (stage_out_last[POSITION[2]]),
    .fifo_in_ready    (fifo_in_ready_raw[2]),
    .fifo_out_valid   (fifo_out_valid_raw[2]),
    .fifo_out_data    (fifo_out_data_raw[2]),
    .fifo_out_result  (fifo_out_result_raw[2]),
    .fifo_out_last    (fifo_out_last_raw[2]),
    .fifo_out_ready   (chain_ready[POSITION[2]]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out_raw[2])
  );

  gorai_engine u_engine_3 (
    .core_clk         (core_clk),
    .core_rst_n       (engine_rst_n[3]),
    .ctl_position     (POSITION[3]),
    .ctl_run          (ctl_run),
    .ctl_join         (ctl_join[3]),
    .ctl_drained_all  (ctl_drained_all),
    .ctl_busy         (busy_raw[3]),
    .ctl_drained      (drained_raw[3]),
    .ctl_error        (error_raw[3]),
    .ctl_stop         (stop_raw[3]),
    .cfg_req_valid    (cfg_req_valid[3]),
    .cfg_req_write    (cfg_req_write[3]),
    .cfg_req_addr     (cfg_req_addr[3][11:0]),
    .cfg_req_wdata    (cfg_req_wdata[3]),
    .cfg_rsp_valid    (cfg_rsp_valid_raw[3]),
    .cfg_rsp_rdata    (cfg_rsp_rdata_raw[3]),
    .smm_req_valid    (smm_req_valid_raw[3]),
    .smm_req_write    (smm_req_write_raw[3]),
    .smm_req_exchange (smm_req_exchange_raw[3]),
    .smm_req_bank     (smm_req_bank_raw[3]),
    .smm_req_addr     (smm_req_addr_raw[3]),
    .smm_req_wdata    (smm_req_wdata_raw[3]),
    .smm_req_credit   (smm_req_credit[POSITION[3]]),
    .smm_rsp_valid    (smm_rsp_valid[POSITION[3]]),
    .smm_rsp_rdata    (smm_rsp_rdata[POSITION[3]]),
    .smb_req_valid    (smb_req_valid[POSITION[3]]),
    .smb_req_write    (smb_req_write[POSITION[3]]),
    .smb_req_exchange (smb_req_exchange[POSITION[3]]),
    .smb_req_addr     (smb_req_addr[POSITION[3]]),
    .smb_req_wdata    (smb_req_wdata[POSITION[3]]),
    .smb_rsp_valid    (smb_rsp_valid_raw[3]),
    .smb_rsp_rdata    (smb_rsp_rdata_raw[3]),
    .fifo_in_valid    (stage_out_valid[POSITION[3]]),
    .fifo_in_data     (stage_out_data[POSITION[3]]),
    .fifo_in_result   (stage_out_result[POSITION[3]]),
    .fifo_in_last     (stage_out_last[POSITION[3]]),
    .fifo_in_ready    (fifo_in_ready_raw[3]),
    .fifo_out_valid   (fifo_out_valid_raw[3]),
    .fifo_out_data    (fifo_out_data_raw[3]),
    .fifo_out_result  (fifo_out_result_raw[3]),
    .fifo_out_last    (fifo_out_last_raw[3]),
    .fifo_out_ready   (chain_ready[POSITION[3]]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out_raw[3])
  );

  // Instantiate the south row, west to east
  gorai_engine u_engine_4 (
    .core_clk         (core_clk),
    .core_rst_n       (engine_rst_n[4]),
    .ctl_position     (POSITION[4]),
    .ctl_run          (ctl_run),
    .ctl_join         (ctl_join[4]),
    .ctl_drained_all  (ctl_drained_all),
    .ctl_busy         (busy_raw[4]),
    .ctl_drained      (drained_raw[4]),
    .ctl_error        (error_raw[4]),
    .ctl_stop         (stop_raw[4]),
    .cfg_req_valid    (cfg_req_valid[4]),
    .cfg_req_write    (cfg_req_write[4]),
    .cfg_req_addr     (cfg_req_addr[4][11:0]),
    .cfg_req_wdata    (cfg_req_wdata[4]),
    .cfg_rsp_valid    (cfg_rsp_valid_raw[4]),
    .cfg_rsp_rdata    (cfg_rsp_rdata_raw[4]),
    .smm_req_valid    (smm_req_valid_raw[4]),
    .smm_req_write    (smm_req_write_raw[4]),
    .smm_req_exchange (smm_req_exchange_raw[4]),
    .smm_req_bank     (smm_req_bank_raw[4]),
    .smm_req_addr     (smm_req_addr_raw[4]),
    .smm_req_wdata    (smm_req_wdata_raw[4]),
    .smm_req_credit   (smm_req_credit[POSITION[4]]),
    .smm_rsp_valid    (smm_rsp_valid[POSITION[4]]),
    .smm_rsp_rdata    (smm_rsp_rdata[POSITION[4]]),
    .smb_req_valid    (smb_req_valid[POSITION[4]]),
    .smb_req_write    (smb_req_write[POSITION[4]]),
    .smb_req_exchange (smb_req_exchange[POSITION[4]]),
    .smb_req_addr     (smb_req_addr[POSITION[4]]),
    .smb_req_wdata    (smb_req_wdata[POSITION[4]]),
    .smb_rsp_valid    (smb_rsp_valid_raw[4]),
    .smb_rsp_rdata    (smb_rsp_rdata_raw[4]),
    .fifo_in_valid    (stage_out_valid[POSITION[4]]),
    .fifo_in_data     (stage_out_data[POSITION[4]]),
    .fifo_in_result   (stage_out_result[POSITION[4]]),
    .fifo_in_last     (stage_out_last[POSITION[4]]),
    .fifo_in_ready    (fifo_in_ready_raw[4]),
    .fifo_out_valid   (fifo_out_valid_raw[4]),
    .fifo_out_data    (fifo_out_data_raw[4]),
    .fifo_out_result  (fifo_out_result_raw[4]),
    .fifo_out_last    (fifo_out_last_raw[4]),
    .fifo_out_ready   (chain_ready[POSITION[4]]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[19:16]),
    .scan_out         (scan_out_raw[4])
  );

  gorai_engine u_engine_5 (
    .core_clk         (core_clk),
    .core_rst_n       (engine_rst_n[5]),
    .ctl_position     (POSITION[5]),
    .ctl_run          (ctl_run),
    .ctl_join         (ctl_join[5]),
    .ctl_drained_all  (ctl_drained_all),
    .ctl_busy         (busy_raw[5]),
    .ctl_drained      (drained_raw[5]),
    .ctl_error        (error_raw[5]),
    .ctl_stop         (stop_raw[5]),
    .cfg_req_valid    (cfg_req_valid[5]),
    .cfg_req_write    (cfg_req_write[5]),
    .cfg_req_addr     (cfg_req_addr[5][11:0]),
    .cfg_req_wdata    (cfg_req_wdata[5]),
    .cfg_rsp_valid    (cfg_rsp_valid_raw[5]),
    .cfg_rsp_rdata    (cfg_rsp_rdata_raw[5]),
    .smm_req_valid    (smm_req_valid_raw[5]),
    .smm_req_write    (smm_req_write_raw[5]),
    .smm_req_exchange (smm_req_exchange_raw[5]),
    .smm_req_bank     (smm_req_bank_raw[5]),
    .smm_req_addr     (smm_req_addr_raw[5]),
    .smm_req_wdata    (smm_req_wdata_raw[5]),
    .smm_req_credit   (smm_req_credit[POSITION[5]]),
    .smm_rsp_valid    (smm_rsp_valid[POSITION[5]]),
    .smm_rsp_rdata    (smm_rsp_rdata[POSITION[5]]),
    .smb_req_valid    (smb_req_valid[POSITION[5]]),
    .smb_req_write    (smb_req_write[POSITION[5]]),
    .smb_req_exchange (smb_req_exchange[POSITION[5]]),
    .smb_req_addr     (smb_req_addr[POSITION[5]]),
    .smb_req_wdata    (smb_req_wdata[POSITION[5]]),
    .smb_rsp_valid    (smb_rsp_valid_raw[5]),
    .smb_rsp_rdata    (smb_rsp_rdata_raw[5]),
    .fifo_in_valid    (stage_out_valid[POSITION[5]]),
    .fifo_in_data     (stage_out_data[POSITION[5]]),
    .fifo_in_result   (stage_out_result[POSITION[5]]),
    .fifo_in_last     (stage_out_last[POSITION[5]]),
    .fifo_in_ready    (fifo_in_ready_raw[5]),
    .fifo_out_valid   (fifo_out_valid_raw[5]),
    .fifo_out_data    (fifo_out_data_raw[5]),
    .fifo_out_result  (fifo_out_result_raw[5]),
    .fifo_out_last    (fifo_out_last_raw[5]),
    .fifo_out_ready   (chain_ready[POSITION[5]]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:20]),
    .scan_out         (scan_out_raw[5])
  );

  gorai_engine u_engine_6 (
    .core_clk         (core_clk),
    .core_rst_n       (engine_rst_n[6]),
    .ctl_position     (POSITION[6]),
    .ctl_run          (ctl_run),
    .ctl_join         (ctl_join[6]),
    .ctl_drained_all  (ctl_drained_all),
    .ctl_busy         (busy_raw[6]),
    .ctl_drained      (drained_raw[6]),
    .ctl_error        (error_raw[6]),
    .ctl_stop         (stop_raw[6]),
    .cfg_req_valid    (cfg_req_valid[6]),
    .cfg_req_write    (cfg_req_write[6]),
    .cfg_req_addr     (cfg_req_addr[6][11:0]),
    .cfg_req_wdata    (cfg_req_wdata[6]),
    .cfg_rsp_valid    (cfg_rsp_valid_raw[6]),
    .cfg_rsp_rdata    (cfg_rsp_rdata_raw[6]),
    .smm_req_valid    (smm_req_valid_raw[6]),
    .smm_req_write    (smm_req_write_raw[6]),
    .smm_req_exchange (smm_req_exchange_raw[6]),
    .smm_req_bank     (smm_req_bank_raw[6]),
    .smm_req_addr     (smm_req_addr_raw[6]),
    .smm_req_wdata    (smm_req_wdata_raw[6]),
    .smm_req_credit   (smm_req_credit[POSITION[6]]),
    .smm_rsp_valid    (smm_rsp_valid[POSITION[6]]),
    .smm_rsp_rdata    (smm_rsp_rdata[POSITION[6]]),
    .smb_req_valid    (smb_req_valid[POSITION[6]]),
    .smb_req_write    (smb_req_write[POSITION[6]]),
    .smb_req_exchange (smb_req_exchange[POSITION[6]]),
    .smb_req_addr     (smb_req_addr[POSITION[6]]),
    .smb_req_wdata    (smb_req_wdata[POSITION[6]]),
    .smb_rsp_valid    (smb_rsp_valid_raw[6]),
    .smb_rsp_rdata    (smb_rsp_rdata_raw[6]),
    .fifo_in_valid    (stage_out_valid[POSITION[6]]),
    .fifo_in_data     (stage_out_data[POSITION[6]]),
    .fifo_in_result   (stage_out_result[POSITION[6]]),
    .fifo_in_last     (stage_out_last[POSITION[6]]),
    .fifo_in_ready    (fifo_in_ready_raw[6]),
    .fifo_out_valid   (fifo_out_valid_raw[6]),
    .fifo_out_data    (fifo_out_data_raw[6]),
    .fifo_out_result  (fifo_out_result_raw[6]),
    .fifo_out_last    (fifo_out_last_raw[6]),
    .fifo_out_ready   (chain_ready[POSITION[6]]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[27:24]),
    .scan_out         (scan_out_raw[6])
  );

  gorai_engine u_engine_7 (
    .core_clk         (core_clk),
    .core_rst_n       (engine_rst_n[7]),
    .ctl_position     (POSITION[7]),
    .ctl_run          (ctl_run),
    .ctl_join         (ctl_join[7]),
    .ctl_drained_all  (ctl_drained_all),
    .ctl_busy         (busy_raw[7]),
    .ctl_drained      (drained_raw[7]),
    .ctl_error        (error_raw[7]),
    .ctl_stop         (stop_raw[7]),
    .cfg_req_valid    (cfg_req_valid[7]),
    .cfg_req_write    (cfg_req_write[7]),
    .cfg_req_addr     (cfg_req_addr[7][11:0]),
    .cfg_req_wdata    (cfg_req_wdata[7]),
    .cfg_rsp_valid    (cfg_rsp_valid_raw[7]),
    .cfg_rsp_rdata    (cfg_rsp_rdata_raw[7]),
    .smm_req_valid    (smm_req_valid_raw[7]),
    .smm_req_write    (smm_req_write_raw[7]),
    .smm_req_exchange (smm_req_exchange_raw[7]),
    .smm_req_bank     (smm_req_bank_raw[7]),
    .smm_req_addr     (smm_req_addr_raw[7]),
    .smm_req_wdata    (smm_req_wdata_raw[7]),
    .smm_req_credit   (smm_req_credit[POSITION[7]]),
    .smm_rsp_valid    (smm_rsp_valid[POSITION[7]]),
    .smm_rsp_rdata    (smm_rsp_rdata[POSITION[7]]),
    .smb_req_valid    (smb_req_valid[POSITION[7]]),
    .smb_req_write    (smb_req_write[POSITION[7]]),
    .smb_req_exchange (smb_req_exchange[POSITION[7]]),
    .smb_req_addr     (smb_req_addr[POSITION[7]]),
    .smb_req_wdata    (smb_req_wdata[POSITION[7]]),
    .smb_rsp_valid    (smb_rsp_valid_raw[7]),
    .smb_rsp_rdata    (smb_rsp_rdata_raw[7]),
    .fifo_in_valid    (stage_out_valid[POSITION[7]]),
    .fifo_in_data     (stage_out_data[POSITION[7]]),
    .fifo_in_result   (stage_out_result[POSITION[7]]),
    .fifo_in_last     (stage_out_last[POSITION[7]]),
    .fifo_in_ready    (fifo_in_ready_raw[7]),
    .fifo_out_valid   (fifo_out_valid_raw[7]),
    .fifo_out_data    (fifo_out_data_raw[7]),
    .fifo_out_result  (fifo_out_result_raw[7]),
    .fifo_out_last    (fifo_out_last_raw[7]),
    .fifo_out_ready   (chain_ready[POSITION[7]]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:28]),
    .scan_out         (scan_out_raw[7])
  );

  // Clamp every engine output
  for (genvar e = 0; e < ENGINES; e++) begin : g_clamp
    localparam int P = int'(POSITION[e]);

    logic [CLAMPED_BITS-1:0] outputs_raw;
    logic [CLAMPED_BITS-1:0] outputs_clamped;

    assign outputs_raw = {stop_raw[e], busy_raw[e], drained_raw[e], error_raw[e],
                          cfg_rsp_valid_raw[e], cfg_rsp_rdata_raw[e],
                          smm_req_valid_raw[e], smm_req_write_raw[e], smm_req_exchange_raw[e],
                          smm_req_bank_raw[e], smm_req_addr_raw[e], smm_req_wdata_raw[e],
                          smb_rsp_valid_raw[e], smb_rsp_rdata_raw[e],
                          fifo_in_ready_raw[e],
                          fifo_out_valid_raw[e], fifo_out_data_raw[e], fifo_out_result_raw[e], fifo_out_last_raw[e]};

    gorai_clamp_bank #(
      .WIDTH (CLAMPED_BITS)
    ) u_clamps (
      .pass     (pass),
      .data_in  (outputs_raw),
      .data_out (outputs_clamped)
    );

    assign {engine_stop[e], engine_busy[e], engine_drained[e], engine_error[e],
            cfg_rsp_valid[e], cfg_rsp_rdata[e],
            smm_req_valid[P], smm_req_write[P], smm_req_exchange[P],
            smm_req_bank[P], smm_req_addr[P], smm_req_wdata[P],
            smb_rsp_valid[P], smb_rsp_rdata[P],
            stage_out_ready[P],
            chain_valid[P], chain_data[P], chain_result[P], chain_last[P]} = outputs_clamped;

    // The scan outputs pass in test mode alone. They carry nothing in
    // function, and a chain may end on a flop that reset does not clear.
    gorai_clamp_bank #(
      .WIDTH (4)
    ) u_scan_clamps (
      .pass     (scan_mode),
      .data_in  (scan_out_raw[e]),
      .data_out (scan_out[4*e +: 4])
    );
  end

  // Tie off the top's own chains until stitching
  assign scan_out[37:32] = '0;

endmodule
