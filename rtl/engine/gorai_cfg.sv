// Engine register port
module gorai_cfg (
  input  logic        clk,
  input  logic        rst_n,

  // Register port
  input  logic        cfg_req_valid,
  input  logic        cfg_req_write,
  input  logic [11:0] cfg_req_addr,
  input  logic [31:0] cfg_req_wdata,
  output logic        cfg_rsp_valid,
  output logic [31:0] cfg_rsp_rdata,

  // Engine state
  input  logic [2:0]  position,
  input  logic        busy,
  input  logic [1:0]  phase,
  input  logic        drained,
  input  logic        input_ready,
  input  logic [5:0]  fetch_pc,
  input  logic [6:0]  fetch_outer,
  input  logic [6:0]  fetch_inner,
  input  logic        transform_done,
  input  logic        fault_instruction,
  input  logic        fault_destination,
  input  logic        fault_loop,
  input  logic        fault_framing,
  output logic        stop,
  output logic        error,
  output logic        access_pending,

  // Program memory
  output logic        program_enable,
  output logic        program_write,
  output logic [5:0]  program_address,
  output logic [27:0] program_data,
  input  logic [27:0] program_word,

  // Data memories
  output logic        dm_read_enable,
  output logic [6:0]  dm_word,
  output logic        dm_half,
  output logic        dm_lane,
  input  logic [63:0] dm_read_data_0,
  input  logic [63:0] dm_read_data_1,
  output logic        dm_write,
  output logic [31:0] dm_write_data,
  input  logic        dm_write_allowed
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] READ = 2'd1;
  localparam logic [1:0] ANSWERED = 2'd2;
  localparam logic [1:0] SETTLE = 2'd3;

  localparam logic [7:0] STATUS = 8'h00;
  localparam logic [7:0] TRANSFORMS = 8'h04;
  localparam logic [7:0] CONTROL = 8'h08;
  localparam logic [7:0] SEQUENCER = 8'h0C;

  // Register the request
  logic        request_valid;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= cfg_req_write;
    request_address <= cfg_req_addr;
    request_data <= cfg_req_wdata;
  end

  // Decode the address
  logic [1:0] state;
  logic       accept;
  logic       program_access;
  logic       dm_access;
  logic       register_access;
  logic       memory_open;

  assign accept = state == IDLE && request_valid;
  assign program_access = request_address[11:6] == 6'd0;
  assign dm_access = request_address[11:9] == 3'b010;
  assign register_access = request_address[11:8] == 4'h8;
  assign memory_open = !busy;
  assign access_pending = request_valid || state != IDLE;

  assign program_address = request_address[5:0];
  assign program_data = request_data[27:0];
  assign program_enable = accept && program_access && memory_open;
  assign program_write = request_write;

  assign dm_word = request_address[7:1];
  assign dm_half = request_address[0];
  assign dm_lane = request_address[8];
  assign dm_write_data = request_data;
  assign dm_read_enable = accept && dm_access && memory_open && !request_write;
  assign dm_write = accept && dm_access && memory_open && request_write && dm_write_allowed;

  // Read and write the engine registers
  logic [3:0]  faults;
  logic [15:0] transforms;
  logic [31:0] register_value;

  always_comb begin
    case (request_address[7:0])
      STATUS: register_value = {12'd0, faults, 5'd0, input_ready, drained, error, 1'b0, phase, busy, 1'b0,
                                position};
      TRANSFORMS: register_value = {16'd0, transforms};
      CONTROL: register_value = {31'd0, stop};
      SEQUENCER: register_value = {9'd0, fetch_inner, 1'b0, fetch_outer, 2'd0, fetch_pc};
      default: register_value = '0;
    endcase
  end

  logic register_write;

  assign register_write = accept && register_access && request_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      faults <= '0;
      error <= 1'b0;
      transforms <= '0;
      stop <= 1'b0;
    end else begin
      faults <= (faults & ~((register_write && request_address[7:0] == STATUS) ? request_data[19:16] : 4'd0))
                | {fault_framing, fault_loop, fault_destination, fault_instruction};
      error <= |faults;
      transforms <= transforms + 16'(transform_done);
      if (register_write && request_address[7:0] == CONTROL) begin
        stop <= request_data[0];
      end
    end
  end

  // Answer once, then wait to see the request low
  logic [1:0] lane_half;
  logic       wait_write;

  assign wait_write = dm_access && memory_open && request_write && !dm_write_allowed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cfg_rsp_valid <= 1'b0;
      lane_half <= '0;
    end else begin
      cfg_rsp_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (accept && (program_enable || dm_read_enable) && !request_write) begin
            state <= READ;
            lane_half <= {dm_lane, dm_half};
          end else if (accept && !wait_write) begin
            state <= ANSWERED;
            cfg_rsp_valid <= 1'b1;
          end
        end
        READ: begin
          state <= ANSWERED;
          cfg_rsp_valid <= 1'b1;
        end
        ANSWERED: begin
          state <= SETTLE;
        end
        default: begin
          if (!request_valid) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Hold the read data
  logic [63:0] lane_word;

  assign lane_word = lane_half[1] ? dm_read_data_1 : dm_read_data_0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rsp_rdata <= '0;
    end else if (state == IDLE && accept) begin
      cfg_rsp_rdata <= (register_access && !request_write) ? register_value : 32'd0;
    end else if (state == READ) begin
      if (program_access) begin
        cfg_rsp_rdata <= {4'd0, program_word};
      end else begin
        cfg_rsp_rdata <= lane_half[0] ? lane_word[63:32] : lane_word[31:0];
      end
    end
  end

endmodule
