// Shared-memory request queue
module gorai_smm (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [2:0]  position,

  // Pipeline writes
  input  logic        pipeline_write,
  input  logic [2:0]  pipeline_bank,
  input  logic [7:0]  pipeline_address,
  input  logic        pipeline_exchange,
  input  logic [63:0] pipeline_data,
  output logic [3:0]  write_free,
  output logic        result_written,

  // Column operand prefetch
  input  logic        prefetch_start,
  input  logic        sm_pop,
  output logic        sm_heads_valid,
  output logic [63:0] sm_head_0,
  output logic [63:0] sm_head_1,

  // Input ring writes
  input  logic        input_request,
  input  logic [6:0]  input_address,
  input  logic [63:0] input_data,
  input  logic        input_full,
  output logic        input_grant,

  // Mover and drain reads
  input  logic        mover_request,
  input  logic [6:0]  mover_address,
  output logic        mover_grant,
  output logic        mover_response,
  input  logic        drain_request,
  input  logic [6:0]  drain_address,
  output logic        drain_grant,
  output logic        drain_response,
  output logic [63:0] response_data,

  // Master port
  output logic        smm_req_valid,
  output logic        smm_req_write,
  output logic        smm_req_exchange,
  output logic [2:0]  smm_req_bank,
  output logic [7:0]  smm_req_addr,
  output logic [63:0] smm_req_wdata,
  input  logic        smm_req_credit,
  input  logic        smm_rsp_valid,
  input  logic [63:0] smm_rsp_rdata
);

  localparam int WRITE_DEPTH = 8;
  localparam int LANE_DEPTH = 8;
  localparam int TAG_DEPTH = 32;
  localparam logic [1:0] TAG_LANE_0 = 2'd0;
  localparam logic [1:0] TAG_LANE_1 = 2'd1;
  localparam logic [1:0] TAG_MOVER = 2'd2;
  localparam logic [1:0] TAG_DRAIN = 2'd3;

  // Queue the pipeline's writes
  logic        write_valid;
  logic [75:0] write_head;
  logic [3:0]  write_count;
  logic        write_grant;

  gorai_queue #(.WIDTH(76), .DEPTH(WRITE_DEPTH)) u_write_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (pipeline_write),
    .push_data   ({pipeline_exchange, pipeline_bank, pipeline_address, pipeline_data}),
    .pop         (write_grant),
    .head_valid  (write_valid),
    .head_data   (write_head),
    .count       (write_count)
  );

  assign write_free = 4'(WRITE_DEPTH) - write_count;

  // Register the port inputs
  logic        credit_returned;
  logic        response_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      credit_returned <= smm_req_credit;
      response_valid <= smm_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_data <= smm_rsp_rdata;
  end

  // Count credits, spending a returned one in the cycle it arrives
  logic [2:0] credits;
  logic       grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(gorai_pkg::SMM_CREDITS);
    end else begin
      credits <= credits - 3'(grant) + 3'(credit_returned);
    end
  end

  // Prefetch the column pairs' words in butterfly order
  logic [7:0] prefetch_count;
  logic       prefetch_lane;
  logic       prefetch_request;
  logic       prefetch_grant;
  logic [7:0] prefetch_address;
  logic [3:0] reserved [2];
  logic [3:0] lane_count [2];
  logic [3:0] outstanding [2];

  assign prefetch_lane = prefetch_count[0];
  assign prefetch_request = !prefetch_count[7] && reserved[prefetch_lane] < 4'(LANE_DEPTH);
  assign prefetch_address = {1'b1, prefetch_count[6:4], prefetch_count[1], prefetch_count[2], prefetch_count[3],
                             prefetch_count[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_count <= 8'd128;
    end else if (prefetch_start) begin
      prefetch_count <= '0;
    end else if (prefetch_grant) begin
      prefetch_count <= prefetch_count + 8'd1;
    end
  end

  // Arbitrate: pipeline writes, prefetch, mover, then input and drain in turn
  logic turn;
  logic input_first;
  logic drain_first;
  logic mover_first;

  assign mover_first = mover_request;
  assign input_first = !mover_request && input_request && (!turn || !drain_request);
  assign drain_first = !mover_request && drain_request && (turn || !input_request);

  logic shared_turn;

  // A full input buffer goes first, because it stalls the whole chain
  logic input_urgent;

  assign input_urgent = input_request && input_full;
  assign grant = (credits != '0 || credit_returned)
                 && (write_valid || prefetch_request || input_request || drain_request || mover_request);
  assign write_grant = grant && write_valid && !input_urgent;
  assign prefetch_grant = grant && !write_valid && prefetch_request && !input_urgent;
  assign shared_turn = grant && !write_valid && !prefetch_request && !input_urgent;
  assign input_grant = input_urgent ? grant : (shared_turn && input_first);
  assign drain_grant = shared_turn && drain_first;
  assign mover_grant = shared_turn && mover_first;
  assign result_written = write_grant && !write_head[75];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 1'b0;
    end else if (input_grant) begin
      turn <= 1'b1;
    end else if (drain_grant) begin
      turn <= 1'b0;
    end
  end

  // Drive the request registers
  // The gate also opens in reset, so that the registers behind it take their
  // reset values instead of leaving the engine unknown.
  logic request_clk;

  gorai_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (grant || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smm_req_valid <= 1'b0;
    end else begin
      smm_req_valid <= grant;
    end
  end

  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      smm_req_write <= 1'b0;
      smm_req_exchange <= 1'b0;
      smm_req_bank <= '0;
      smm_req_addr <= '0;
      smm_req_wdata <= '0;
    end else if (input_urgent) begin
      smm_req_write <= 1'b1;
      smm_req_exchange <= 1'b0;
      smm_req_bank <= position;
      smm_req_addr <= {1'b0, input_address};
      smm_req_wdata <= input_data;
    end else if (write_valid) begin
      smm_req_write <= 1'b1;
      smm_req_exchange <= write_head[75];
      smm_req_bank <= write_head[74:72];
      smm_req_addr <= write_head[71:64];
      smm_req_wdata <= write_head[63:0];
    end else if (prefetch_request) begin
      smm_req_write <= 1'b0;
      smm_req_exchange <= 1'b0;
      smm_req_bank <= position;
      smm_req_addr <= prefetch_address;
    end else if (input_first) begin
      smm_req_write <= 1'b1;
      smm_req_exchange <= 1'b0;
      smm_req_bank <= position;
      smm_req_addr <= {1'b0, input_address};
      smm_req_wdata <= input_data;
    end else if (drain_first) begin
      smm_req_write <= 1'b0;
      smm_req_exchange <= 1'b0;
      smm_req_bank <= position;
      smm_req_addr <= {1'b1, drain_address};
    end else begin
      smm_req_write <= 1'b0;
      smm_req_exchange <= 1'b0;
      smm_req_bank <= position;
      smm_req_addr <= {1'b0, mover_address};
    end
  end

  // Remember where each read returns, in request order
  logic [1:0] tags [TAG_DEPTH];
  logic [4:0] tag_write_pointer;
  logic [4:0] tag_read_pointer;
  logic       tag_push;
  logic [1:0] tag_value;
  logic [1:0] tag_head;

  assign tag_push = prefetch_grant || drain_grant || mover_grant;
  assign tag_value = prefetch_grant ? {1'b0, prefetch_lane} : (drain_grant ? TAG_DRAIN : TAG_MOVER);
  assign tag_head = tags[tag_read_pointer];

  always_ff @(posedge clk) begin
    if (tag_push) begin
      tags[tag_write_pointer] <= tag_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write_pointer <= '0;
      tag_read_pointer <= '0;
    end else begin
      tag_write_pointer <= tag_write_pointer + 5'(tag_push);
      tag_read_pointer <= tag_read_pointer + 5'(response_valid);
    end
  end

  // Route the responses
  logic lane_push [2];

  assign lane_push[0] = response_valid && tag_head == TAG_LANE_0;
  assign lane_push[1] = response_valid && tag_head == TAG_LANE_1;
  assign mover_response = response_valid && tag_head == TAG_MOVER;
  assign drain_response = response_valid && tag_head == TAG_DRAIN;

  // Hold column operands per lane
  logic        head_valid [2];
  logic [63:0] head_data [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    gorai_queue #(.WIDTH(64), .DEPTH(LANE_DEPTH)) u_operands (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .push        (lane_push[lane]),
      .push_data   (response_data),
      .pop         (sm_pop),
      .head_valid  (head_valid[lane]),
      .head_data   (head_data[lane]),
      .count       (lane_count[lane])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[lane] <= '0;
      end else begin
        outstanding[lane] <= outstanding[lane] + 4'(prefetch_grant && prefetch_lane == 1'(lane))
                             - 4'(lane_push[lane]);
      end
    end

    assign reserved[lane] = lane_count[lane] + outstanding[lane];
  end

  assign sm_heads_valid = head_valid[0] && head_valid[1];
  assign sm_head_0 = head_data[0];
  assign sm_head_1 = head_data[1];

endmodule
