// Board regulator model
module board_regulator (
  input  logic ring_clk,
  input  int   delay_cycles,
  input  logic pwr_req,
  output logic pwr_ack
);

  timeunit 1ns;
  timeprecision 1ps;

  int unsigned settle_count;

  initial begin
    pwr_ack = 1'b0;
    settle_count = 0;
  end

  // Follow the request after the rail has settled
  always @(posedge ring_clk) begin
    if ((pwr_req === 1'b1) == pwr_ack) begin
      settle_count <= 0;
    end else if (settle_count + 1 >= delay_cycles) begin
      pwr_ack <= (pwr_req === 1'b1);
      settle_count <= 0;
    end else begin
      settle_count <= settle_count + 1;
    end
  end

endmodule
