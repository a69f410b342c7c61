// Engine power sequencer
module gorai_power_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       power_off_request,
  input  logic       power_on_request,
  input  logic       rail_ack,
  input  logic [7:0] blocked,
  input  logic       input_stopped,
  input  logic       results_drained,
  input  logic       run,
  output logic       rail_request,
  output logic       isolation,
  output logic       engine_reset,
  output logic       block,
  output logic       clear_run,
  output logic       engines_up,
  output logic       engines_on,
  output logic       input_stop,
  output logic       power_off_pending,
  output logic       power_on_pending,
  output logic [3:0] state
);

  localparam logic [3:0] OFF = 4'd0;
  localparam logic [3:0] RAIL_UP = 4'd1;
  localparam logic [3:0] ENGINE_RESET = 4'd2;
  localparam logic [3:0] RELEASE = 4'd3;
  localparam logic [3:0] UNBLOCK = 4'd4;
  localparam logic [3:0] ON = 4'd5;
  localparam logic [3:0] DRAIN = 4'd6;
  localparam logic [3:0] BLOCK = 4'd7;
  localparam logic [3:0] ISOLATE = 4'd8;
  localparam logic [3:0] RAIL_DOWN = 4'd9;

  localparam int RESET_CYCLES = 16;
  localparam int RELEASE_CYCLES = 2;

  logic [3:0] count;

  assign engines_up = (state == ON) || (state == DRAIN);
  assign engines_on = (state == ON);
  assign input_stop = (state == DRAIN);
  assign clear_run = (state == DRAIN) && ((input_stopped && results_drained) || !run);

  // Step through the power sequences
  // Reset enters the power-on sequence with the rail still requested, so a
  // core reset alone never drops the rail.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RAIL_UP;
      rail_request <= 1'b1;
      isolation <= 1'b1;
      engine_reset <= 1'b1;
      block <= 1'b1;
      count <= '0;
    end else begin
      case (state)
        OFF: begin
          if (power_on_pending) begin
            rail_request <= 1'b1;
            state <= RAIL_UP;
          end
        end
        RAIL_UP: begin
          count <= '0;
          if (rail_ack) begin
            state <= ENGINE_RESET;
          end
        end
        ENGINE_RESET: begin
          count <= count + 1'b1;
          if (count == 4'(RESET_CYCLES - 1)) begin
            count <= '0;
            engine_reset <= 1'b0;
            state <= RELEASE;
          end
        end
        RELEASE: begin
          count <= count + 1'b1;
          if (count == 4'(RELEASE_CYCLES - 1)) begin
            isolation <= 1'b0;
            state <= UNBLOCK;
          end
        end
        UNBLOCK: begin
          block <= 1'b0;
          if (!block && (blocked == '0)) begin
            state <= ON;
          end
        end
        ON: begin
          if (power_off_pending) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (clear_run) begin
            block <= 1'b1;
            state <= BLOCK;
          end
        end
        BLOCK: begin
          count <= '0;
          if (blocked == '1) begin
            isolation <= 1'b1;
            state <= ISOLATE;
          end
        end
        ISOLATE: begin
          count <= count + 1'b1;
          engine_reset <= 1'b1;
          if (count == 4'd1) begin
            rail_request <= 1'b0;
            state <= RAIL_DOWN;
          end
        end
        default: begin
          if (!rail_ack) begin
            state <= OFF;
          end
        end
      endcase
    end
  end

  // Hold requests until their sequence ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_off_pending <= 1'b0;
      power_on_pending <= 1'b1;
    end else begin
      if (power_off_request) begin
        power_off_pending <= 1'b1;
      end else if (state == OFF) begin
        power_off_pending <= 1'b0;
      end
      if (power_on_request) begin
        power_on_pending <= 1'b1;
      end else if (state == ON) begin
        power_on_pending <= 1'b0;
      end
    end
  end

endmodule
