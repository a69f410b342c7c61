// Ring input buffer
module gorai_ring_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_in_ready,
  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready
);

  logic       ready;
  logic       push;
  logic       pop;
  logic       empty;
  logic [1:0] count;

  // Gate ready with the reset
  assign ring_in_ready = ready && rst_n;
  assign push = ring_in_valid && ring_in_ready;

  gorai_flop_fifo #(
    .WIDTH (64),
    .DEPTH (2)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push),
    .push_data (ring_in_data),
    .pop       (pop),
    .head_data (out_data),
    .empty     (empty),
    .count     (count)
  );

  assign out_valid = !empty;
  assign pop = out_valid && out_ready;

  // Keep room for the frame that ready allows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b1;
    end else begin
      ready <= ((2'(count) + 2'(push) - 2'(pop)) < 2'd2);
    end
  end

endmodule
