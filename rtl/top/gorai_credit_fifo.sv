// Chain FIFO with registered ready
module gorai_credit_fifo #(
  parameter int WIDTH = 66,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic             ready,
  output logic             accept,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             empty
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS:0]   committed;

  gorai_flop_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push),
    .push_data (push_data),
    .pop       (pop),
    .head_data (head_data),
    .empty     (empty),
    .count     (count)
  );

  // Count entries plus the word that ready allows next
  assign committed = (COUNT_BITS + 1)'(count) + (COUNT_BITS + 1)'(push) - (COUNT_BITS + 1)'(pop)
                   + (COUNT_BITS + 1)'(ready);

  // Register ready and its copy at the sender
  // The sender sees ready one cycle late, so a word is taken in a cycle where
  // valid is 1 and ready was 1 in the cycle before.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      accept <= 1'b0;
    end else begin
      ready <= (committed < (COUNT_BITS + 1)'(DEPTH));
      accept <= ready;
    end
  end

endmodule
