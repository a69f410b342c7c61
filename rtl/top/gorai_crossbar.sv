// Shared-memory crossbar
module gorai_crossbar #(
  parameter int PORTS = 8,
  parameter int CREDITS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [PORTS-1:0]       smm_req_valid,
  input  logic [PORTS-1:0]       smm_req_write,
  input  logic [PORTS-1:0]       smm_req_exchange,
  input  logic [PORTS-1:0][2:0]  smm_req_bank,
  input  logic [PORTS-1:0][7:0]  smm_req_addr,
  input  logic [PORTS-1:0][63:0] smm_req_wdata,
  output logic [PORTS-1:0]       smm_req_credit,
  output logic [PORTS-1:0]       smm_rsp_valid,
  output logic [PORTS-1:0][63:0] smm_rsp_rdata,
  output logic [PORTS-1:0]       smb_req_valid,
  output logic [PORTS-1:0]       smb_req_write,
  output logic [PORTS-1:0]       smb_req_exchange,
  output logic [PORTS-1:0][7:0]  smb_req_addr,
  output logic [PORTS-1:0][63:0] smb_req_wdata,
  input  logic [PORTS-1:0]       smb_rsp_valid,
  input  logic [PORTS-1:0][63:0] smb_rsp_rdata,
  output logic                   response_error
);

  localparam int INDEX_BITS = $clog2(PORTS);

  logic [PORTS-1:0]                 head_valid;
  logic [PORTS-1:0]                 head_write;
  logic [PORTS-1:0]                 head_exchange;
  logic [PORTS-1:0][2:0]            head_bank;
  logic [PORTS-1:0][7:0]            head_addr;
  logic [PORTS-1:0][63:0]           head_wdata;
  logic [PORTS-1:0][PORTS-1:0]      bank_request;
  logic [PORTS-1:0][PORTS-1:0]      bank_grant;
  logic [PORTS-1:0]                 master_grant;
  logic [PORTS-1:0]                 return_valid;
  logic [PORTS-1:0][INDEX_BITS-1:0] return_master;
  logic [PORTS-1:0][63:0]           return_data;
  logic [PORTS-1:0]                 bank_error;
  logic [PORTS-1:0][PORTS-1:0]      return_select;
  logic [PORTS-1:0]                 response_valid;
  logic [PORTS-1:0][63:0]           response_data;

  // Queue each master's requests in order
  for (genvar m = 0; m < PORTS; m++) begin : g_master
    gorai_request_queue #(
      .CREDITS (CREDITS)
    ) u_queue (
      .clk           (clk),
      .rst_n         (rst_n),
      .req_valid     (smm_req_valid[m]),
      .req_write     (smm_req_write[m]),
      .req_exchange  (smm_req_exchange[m]),
      .req_bank      (smm_req_bank[m]),
      .req_addr      (smm_req_addr[m]),
      .req_wdata     (smm_req_wdata[m]),
      .req_credit    (smm_req_credit[m]),
      .head_valid    (head_valid[m]),
      .head_write    (head_write[m]),
      .head_exchange (head_exchange[m]),
      .head_bank     (head_bank[m]),
      .head_addr     (head_addr[m]),
      .head_wdata    (head_wdata[m]),
      .grant         (master_grant[m])
    );
  end

  // Sort heads by target bank
  always_comb begin
    for (int b = 0; b < PORTS; b++) begin
      for (int m = 0; m < PORTS; m++) begin
        bank_request[b][m] = head_valid[m] && (head_bank[m] == 3'(b));
      end
    end
  end

  always_comb begin
    master_grant = '0;
    for (int b = 0; b < PORTS; b++) begin
      master_grant = master_grant | bank_grant[b];
    end
  end

  // Arbitrate and drive each bank
  for (genvar b = 0; b < PORTS; b++) begin : g_bank
    gorai_bank_port #(
      .MASTERS (PORTS)
    ) u_port (
      .clk            (clk),
      .rst_n          (rst_n),
      .request        (bank_request[b]),
      .head_write     (head_write),
      .head_exchange  (head_exchange),
      .head_addr      (head_addr),
      .head_wdata     (head_wdata),
      .grant          (bank_grant[b]),
      .bank_valid     (smb_req_valid[b]),
      .bank_write     (smb_req_write[b]),
      .bank_exchange  (smb_req_exchange[b]),
      .bank_addr      (smb_req_addr[b]),
      .bank_wdata     (smb_req_wdata[b]),
      .bank_rsp_valid (smb_rsp_valid[b]),
      .bank_rsp_rdata (smb_rsp_rdata[b]),
      .return_valid   (return_valid[b]),
      .return_master  (return_master[b]),
      .return_data    (return_data[b]),
      .response_error (bank_error[b])
    );
  end

  assign response_error = (bank_error != '0);

  // Register read data at the master side
  // Every bank has the same latency and a master is granted at most once a
  // cycle, so at most one return register addresses a master in any cycle.
  always_comb begin
    for (int m = 0; m < PORTS; m++) begin
      response_valid[m] = 1'b0;
      response_data[m] = '0;
      for (int b = 0; b < PORTS; b++) begin
        response_valid[m] = response_valid[m] | return_select[m][b];
        response_data[m] = response_data[m] | ({64{return_select[m][b]}} & return_data[b]);
      end
    end
  end

  always_comb begin
    for (int m = 0; m < PORTS; m++) begin
      for (int b = 0; b < PORTS; b++) begin
        return_select[m][b] = return_valid[b] && (return_master[b] == INDEX_BITS'(m));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smm_rsp_valid <= '0;
    end else begin
      smm_rsp_valid <= response_valid;
    end
  end

  always_ff @(posedge clk) begin
    smm_rsp_rdata <= response_data;
  end

endmodule
