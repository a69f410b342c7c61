// Cluster control and status registers
module gorai_cluster_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [1:0]  access_status,
  output logic [31:0] access_rdata,
  output logic        run,
  output logic        power_off_request,
  output logic        power_on_request,
  output logic        abort_request,
  input  logic        clear_run,
  input  logic        run_allowed,
  input  logic        power_off_pending,
  input  logic        power_on_pending,
  input  logic        abort_busy,
  input  logic [3:0]  power_state,
  input  logic        input_idle,
  input  logic [7:0]  blocked,
  input  logic [7:0]  engine_busy,
  input  logic [7:0]  engine_drained,
  input  logic [7:0]  engine_error,
  input  logic        result_tag_error,
  input  logic        bank_response_error,
  input  logic        result_last_error,
  input  logic [15:0] delivered_count,
  input  logic [15:0] dropped_count,
  input  logic [23:0] engine_positions
);

  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_ERRORS = 16'h0002;
  localparam logic [15:0] ADDR_TRANSFORMS = 16'h0003;
  localparam logic [15:0] ADDR_POSITION = 16'h0004;
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd2;

  logic        perform;
  logic        write_ctrl;
  logic        write_errors;
  logic [2:0]  sticky_errors;
  logic [31:0] read_value;
  logic        known;

  // Take each held access once
  assign perform = access_valid && !access_done;
  assign write_ctrl = perform && access_write && (access_addr == ADDR_CTRL);
  assign write_errors = perform && access_write && (access_addr == ADDR_ERRORS);

  // Decode commands from CTRL
  assign power_off_request = write_ctrl && access_wdata[1];
  assign power_on_request = write_ctrl && access_wdata[2];
  assign abort_request = write_ctrl && access_wdata[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (clear_run) begin
      run <= 1'b0;
    end else if (write_ctrl) begin
      run <= access_wdata[0] && (run || run_allowed);
    end
  end

  // Hold errors until software clears them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky_errors <= '0;
    end else begin
      sticky_errors <= (sticky_errors & ~({3{write_errors}} & access_wdata[10:8]))
                     | {result_last_error, bank_response_error, result_tag_error};
    end
  end

  // Read the addressed register
  always_comb begin
    known = 1'b1;
    read_value = '0;
    case (access_addr)
      ADDR_CTRL: begin
        read_value = {28'd0, abort_busy, power_on_pending, power_off_pending, run};
      end
      ADDR_STATUS: begin
        read_value = {engine_drained, engine_busy, blocked, 2'd0, input_idle, abort_busy, power_state};
      end
      ADDR_ERRORS: begin
        read_value = {21'd0, sticky_errors, engine_error};
      end
      ADDR_TRANSFORMS: begin
        read_value = {dropped_count, delivered_count};
      end
      ADDR_POSITION: begin
        read_value = {8'd0, engine_positions};
      end
      default: begin
        known = 1'b0;
      end
    endcase
  end

  // Answer one cycle after the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done <= 1'b0;
      access_status <= STATUS_OK;
      access_rdata <= '0;
    end else begin
      access_done <= perform;
      if (perform) begin
        access_status <= known ? STATUS_OK : STATUS_NO_REGISTER;
        access_rdata <= read_value;
      end
    end
  end

endmodule
