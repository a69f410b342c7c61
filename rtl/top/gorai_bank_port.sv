// Shared-memory bank arbiter and return path
module gorai_bank_port #(
  parameter int MASTERS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [MASTERS-1:0]         request,
  input  logic [MASTERS-1:0]         head_write,
  input  logic [MASTERS-1:0]         head_exchange,
  input  logic [MASTERS-1:0][7:0]    head_addr,
  input  logic [MASTERS-1:0][63:0]   head_wdata,
  output logic [MASTERS-1:0]         grant,
  output logic                       bank_valid,
  output logic                       bank_write,
  output logic                       bank_exchange,
  output logic [7:0]                 bank_addr,
  output logic [63:0]                bank_wdata,
  input  logic                       bank_rsp_valid,
  input  logic [63:0]                bank_rsp_rdata,
  output logic                       return_valid,
  output logic [$clog2(MASTERS)-1:0] return_master,
  output logic [63:0]                return_data,
  output logic                       response_error
);

  localparam int INDEX_BITS = $clog2(MASTERS);

  logic [INDEX_BITS-1:0] pointer;
  logic [MASTERS-1:0]    eligible;
  logic [MASTERS-1:0]    candidates;
  logic [INDEX_BITS-1:0] grant_index;
  logic                  next_write;
  logic                  next_exchange;
  logic [7:0]            next_addr;
  logic [63:0]           next_wdata;
  logic [INDEX_BITS-1:0] bank_master;
  logic                  read_stage1;
  logic                  read_stage2;
  logic [INDEX_BITS-1:0] master_stage1;
  logic [INDEX_BITS-1:0] master_stage2;

  // Grant round robin from the pointer upwards
  assign eligible = request & ~((MASTERS'(1) << pointer) - 1'b1);
  assign candidates = (eligible != '0) ? eligible : request;
  assign grant = candidates & (~candidates + 1'b1);

  // Select the granted request
  always_comb begin
    grant_index = '0;
    next_write = 1'b0;
    next_exchange = 1'b0;
    next_addr = '0;
    next_wdata = '0;
    for (int m = 0; m < MASTERS; m++) begin
      grant_index = grant_index | ({INDEX_BITS{grant[m]}} & INDEX_BITS'(m));
      next_write = next_write | (grant[m] & head_write[m]);
      next_exchange = next_exchange | (grant[m] & head_exchange[m]);
      next_addr = next_addr | ({8{grant[m]}} & head_addr[m]);
      next_wdata = next_wdata | ({64{grant[m]}} & head_wdata[m]);
    end
  end

  // Register the bank-side request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      bank_valid <= 1'b0;
    end else begin
      if (request != '0) begin
        pointer <= grant_index + 1'b1;
      end
      bank_valid <= (request != '0);
    end
  end

  always_ff @(posedge clk) begin
    bank_write <= next_write;
    bank_exchange <= next_exchange;
    bank_addr <= next_addr;
    bank_wdata <= next_wdata;
    bank_master <= grant_index;
  end

  // Follow each read to its data
  // The bank answers exactly two cycles after the request, so the master's
  // index rides along and picks the return register's destination.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      read_stage1 <= bank_valid && !bank_write;
      read_stage2 <= read_stage1;
      return_valid <= read_stage2;
    end
  end

  always_ff @(posedge clk) begin
    master_stage1 <= bank_master;
    master_stage2 <= master_stage1;
    return_master <= master_stage2;
  end

  // Capture the clamped read data
  always_ff @(posedge clk) begin
    if (read_stage2) begin
      return_data <= bank_rsp_rdata;
    end
  end

  assign response_error = (bank_rsp_valid != read_stage2);

endmodule
