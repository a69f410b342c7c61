// Register ring station, core side
module gorai_station_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_request,
  input  logic        ring_write,
  input  logic [15:0] ring_addr,
  input  logic [31:0] ring_wdata,
  output logic        ring_ack,
  output logic [1:0]  ring_status,
  output logic [31:0] ring_rdata,
  input  logic        available,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [1:0]  access_status,
  input  logic [31:0] access_rdata
);

  localparam logic [1:0] STATUS_BLOCKED = 2'd1;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    ACKNOWLEDGE
  } state_t;

  state_t state;
  logic   request;
  logic   abandoned;

  gorai_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (ring_request),
    .sync_out (request)
  );

  // Run one access per raised request
  // A request that falls during the access (ring reset) is abandoned, and the
  // access still runs to its end so that the engine sees a whole transaction.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      access_valid <= 1'b0;
      ring_ack <= 1'b0;
      ring_status <= '0;
      abandoned <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          abandoned <= 1'b0;
          if (request && available) begin
            access_valid <= 1'b1;
            state <= ACCESS;
          end else if (request) begin
            ring_status <= STATUS_BLOCKED;
            ring_ack <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end
        ACCESS: begin
          if (!request) begin
            abandoned <= 1'b1;
          end
          if (access_done) begin
            access_valid <= 1'b0;
            ring_status <= access_status;
            if (abandoned || !request) begin
              state <= IDLE;
            end else begin
              ring_ack <= 1'b1;
              state <= ACKNOWLEDGE;
            end
          end
        end
        default: begin
          if (!request) begin
            ring_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Sample the held ring fields once the request is seen
  always_ff @(posedge clk) begin
    if ((state == IDLE) && request) begin
      access_write <= ring_write;
      access_addr <= ring_addr;
      access_wdata <= ring_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == ACCESS) && access_done) begin
      ring_rdata <= access_rdata;
    end
  end

endmodule
