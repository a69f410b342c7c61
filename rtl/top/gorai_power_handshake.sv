// Rail request and acknowledge at the south edge
module gorai_power_handshake (
  input  logic core_clk,
  input  logic core_rst_sync_n,
  input  logic ring_clk,
  input  logic core_rst_n,
  input  logic scan_mode,
  input  logic rail_request,
  output logic rail_ack,
  output logic pwr_req,
  input  logic pwr_ack
);

  logic ring_core_rst_n;
  logic rail_request_ring;
  logic pwr_req_edge;
  logic pwr_ack_edge;

  // Reset the rail flops from the core reset only
  // A ring reset alone must never drop the rail, so these flops take the core
  // reset's own copy in the ring domain.
  gorai_reset_sync u_ring_core_reset (
    .clk         (ring_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (ring_core_rst_n)
  );

  gorai_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (ring_clk),
    .rst_n    (ring_core_rst_n),
    .async_in (rail_request),
    .sync_out (rail_request_ring)
  );

  // Register the request at the edge
  always_ff @(posedge ring_clk) begin
    if (!ring_core_rst_n) begin
      pwr_req_edge <= 1'b1;
    end else begin
      pwr_req_edge <= rail_request_ring;
    end
  end

  // Hold the rail up in test mode
  assign pwr_req = pwr_req_edge || scan_mode;

  // Sample the acknowledge at the edge, then in the core domain
  // The regulator answers in its own time, so the edge flop is a synchronizer
  // stage as well.
  gorai_sync u_ack_edge (
    .clk      (ring_clk),
    .rst_n    (ring_core_rst_n),
    .async_in (pwr_ack),
    .sync_out (pwr_ack_edge)
  );

  gorai_sync u_ack_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_sync_n),
    .async_in (pwr_ack_edge),
    .sync_out (rail_ack)
  );

endmodule
