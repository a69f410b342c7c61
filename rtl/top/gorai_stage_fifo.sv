// Stage FIFO between chain positions
module gorai_stage_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_result,
  input  logic        in_last,
  output logic        in_ready,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_result,
  output logic        out_last,
  input  logic        out_ready
);

  logic [65:0] head;
  logic        empty;
  logic        accept;
  logic        out_ready_registered;

  gorai_credit_fifo #(
    .WIDTH (66),
    .DEPTH (4)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .ready     (in_ready),
    .accept    (accept),
    .push      (in_valid && accept),
    .push_data ({in_last, in_result, in_data}),
    .pop       (out_valid && out_ready_registered),
    .head_data (head),
    .empty     (empty)
  );

  // Offer the head until the engine takes it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_ready_registered <= 1'b0;
    end else begin
      out_ready_registered <= out_ready;
    end
  end

  assign out_valid = !empty;
  assign {out_last, out_result, out_data} = head;

endmodule
