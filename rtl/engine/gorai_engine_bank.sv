// Engine shared-memory bank port
module gorai_engine_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smb_req_valid,
  input  logic        smb_req_write,
  input  logic        smb_req_exchange,
  input  logic [7:0]  smb_req_addr,
  input  logic [63:0] smb_req_wdata,
  output logic        smb_rsp_valid,
  output logic [63:0] smb_rsp_rdata,
  output logic        exchange_landed,
  input  logic        exchange_consume
);

  // Connect the bank memory
  logic [63:0] read_data;

  gorai_bank_ram u_bank_ram (
    .clk        (clk),
    .enable     (smb_req_valid),
    .write      (smb_req_write),
    .addr       (smb_req_addr),
    .write_data (smb_req_wdata),
    .read_data  (read_data)
  );

  // Capture the request kind
  logic request_valid;
  logic request_write;
  logic request_exchange;
  logic read_pending;
  logic exchange_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= smb_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= smb_req_write;
    request_exchange <= smb_req_exchange;
  end

  assign read_pending = request_valid & ~request_write;
  assign exchange_write = request_valid & request_write & request_exchange;

  // Register the read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smb_rsp_valid <= 1'b0;
    end else begin
      smb_rsp_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smb_rsp_rdata <= '0;
    end else if (read_pending) begin
      smb_rsp_rdata <= read_data;
    end
  end

  // Count landed exchange writes
  // Keep nine bits so that early writes of the next round are not lost
  // before the consume pulse.
  logic [8:0] exchange_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exchange_count <= '0;
    end else begin
      exchange_count <= exchange_count + 9'(exchange_write) - (exchange_consume ? 9'd128 : 9'd0);
    end
  end

  assign exchange_landed = (exchange_count >= 9'd128);

endmodule
