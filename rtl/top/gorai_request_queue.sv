// Shared-memory request queue of one master
module gorai_request_queue #(
  parameter int CREDITS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  input  logic        req_write,
  input  logic        req_exchange,
  input  logic [2:0]  req_bank,
  input  logic [7:0]  req_addr,
  input  logic [63:0] req_wdata,
  output logic        req_credit,
  output logic        head_valid,
  output logic        head_write,
  output logic        head_exchange,
  output logic [2:0]  head_bank,
  output logic [7:0]  head_addr,
  output logic [63:0] head_wdata,
  input  logic        grant
);

  logic        held_valid;
  logic [76:0] held;
  logic [76:0] queue_head;
  logic        queue_empty;
  logic        push;
  logic        pop;
  logic [$clog2(CREDITS)-1:0] queue_count;
  logic        queue_full;

  // Register the request at the master side
  // The register holds its request while the queue is full. The master then
  // has no credit left, so no new request can arrive.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= req_valid || (held_valid && !push && !(queue_empty && grant));
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      held <= {req_write, req_exchange, req_bank, req_addr, req_wdata};
    end
  end

  // Bypass the queue while it is empty
  // A request granted in the cycle after it arrives never enters the queue, so
  // an uncontended read costs no extra cycle.
  assign head_valid = queue_empty ? held_valid : 1'b1;
  assign {head_write, head_exchange, head_bank, head_addr, head_wdata} = queue_empty ? held : queue_head;
  assign push = held_valid && !(queue_empty && grant) && (!queue_full || pop);
  assign queue_full = (queue_count == $bits(queue_count)'(CREDITS - 1));
  assign pop = !queue_empty && grant;

  gorai_flop_fifo #(
    .WIDTH (77),
    .DEPTH (CREDITS - 1)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push),
    .push_data (held),
    .pop       (pop),
    .head_data (queue_head),
    .empty     (queue_empty),
    .count     (queue_count)
  );

  // Return a credit for each request sent to its bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_credit <= 1'b0;
    end else begin
      req_credit <= grant;
    end
  end

endmodule
