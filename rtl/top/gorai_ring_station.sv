// Register ring station, ring side
module gorai_ring_station #(
  parameter logic [3:0] STATION = 4'd0,
  parameter logic       ENGINE = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        in_ready,
  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready,
  input  logic        block,
  output logic        blocked,
  output logic        access_request,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_ack,
  input  logic [1:0]  access_status,
  input  logic [31:0] access_rdata
);

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_BLOCKED = 2'd1;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd2;
  localparam logic [3:0] BROADCAST = 4'd15;

  logic        frame_valid;
  logic [63:0] frame;
  logic        serviced;
  logic [1:0]  kind;
  logic [1:0]  status;
  logic [3:0]  station;
  logic        request_kind;
  logic        direct;
  logic        broadcast;
  logic        owned;
  logic        address_bad;
  logic        answer_now;
  logic [1:0]  answer_status;
  logic        start;
  logic        finish;
  logic [1:0]  merged_status;
  logic [63:0] answered;
  logic [63:0] completed;

  // Decode the held frame
  assign kind = frame[63:62];
  assign status = frame[61:60];
  assign station = frame[59:56];
  assign request_kind = (kind == KIND_READ) || (kind == KIND_WRITE);
  assign direct = request_kind && (station == STATION);
  assign broadcast = request_kind && (station == BROADCAST) && (ENGINE ? (kind == KIND_WRITE) : 1'b1);
  assign owned = frame_valid && !serviced && (direct || broadcast);

  // Answer at once when the engine must not be touched
  // The cluster station has no engine behind it and only closes broadcasts,
  // with the status the engine stations left in the frame.
  assign address_bad = ENGINE ? (frame[47:44] != '0) : (broadcast && (kind == KIND_READ));
  assign answer_now = address_bad || (ENGINE ? block : broadcast);
  assign answer_status = address_bad ? STATUS_NO_REGISTER : (ENGINE ? STATUS_BLOCKED : status);
  assign start = owned && !answer_now && !access_request && !access_ack;
  assign finish = access_request && access_ack;

  // Keep the worst status on a broadcast
  always_comb begin
    merged_status = (finish ? access_status : answer_status);
    if (status == STATUS_NO_REGISTER) begin
      merged_status = STATUS_NO_REGISTER;
    end else if ((status == STATUS_BLOCKED) && (merged_status == STATUS_OK)) begin
      merged_status = STATUS_BLOCKED;
    end
  end

  // Build the outgoing frame
  always_comb begin
    answered = frame;
    completed = frame;
    if (broadcast && ENGINE) begin
      answered[61:60] = merged_status;
      completed[61:60] = merged_status;
    end else begin
      answered[63:62] = KIND_RESPONSE;
      answered[61:60] = answer_status;
      completed[63:62] = KIND_RESPONSE;
      completed[61:60] = access_status;
      if ((kind == KIND_READ) && (access_status == STATUS_OK)) begin
        completed[31:0] = access_rdata;
      end
    end
  end

  // Pass frames that this station does not own
  assign out_valid = frame_valid && !owned;
  assign out_data = frame;
  assign in_ready = !frame_valid || (out_valid && out_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
      serviced <= 1'b0;
    end else if (in_valid && in_ready) begin
      frame_valid <= 1'b1;
      serviced <= 1'b0;
    end else if (out_valid && out_ready) begin
      frame_valid <= 1'b0;
    end else if ((owned && answer_now && !access_request) || finish) begin
      serviced <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      frame <= in_data;
    end else if (owned && answer_now && !access_request) begin
      frame <= answered;
    end else if (finish) begin
      frame <= completed;
    end
  end

  // Raise the request until the core side acknowledges
  // The frame register holds address and data while the request is up, so the
  // core side can sample them once it has seen the request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_request <= 1'b0;
    end else if (start) begin
      access_request <= 1'b1;
    end else if (finish) begin
      access_request <= 1'b0;
    end
  end

  assign access_write = (kind == KIND_WRITE);
  assign access_addr = frame[47:32];
  assign access_wdata = frame[31:0];

  // Acknowledge the block once idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked <= 1'b0;
    end else begin
      blocked <= block && !access_request && !access_ack;
    end
  end

endmodule
