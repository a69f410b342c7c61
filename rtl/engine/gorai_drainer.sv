// Result drainer
module gorai_drainer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic        result_written,

  // Bank reads through the shared-memory port
  output logic        drain_request,
  output logic [6:0]  drain_address,
  input  logic        drain_grant,
  input  logic        drain_response,
  input  logic [63:0] response_data,

  // Result beats to the chain
  output logic        result_valid,
  output logic [63:0] result_data,
  output logic        result_last,
  input  logic        result_ready,
  output logic        drained
);

  localparam int DRAIN_DEPTH = 4;

  // Read a column pair once all its results are written
  logic [7:0] written;
  logic [7:0] issued;
  logic [7:0] received;
  logic [2:0] held;
  logic [7:0] in_transit;

  assign in_transit = issued - received;
  assign drain_request = !issued[7] && issued[7:4] < written[7:4]
                         && in_transit + 8'(held) < 8'(DRAIN_DEPTH);
  assign drain_address = issued[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 8'd128;
      issued <= 8'd128;
      received <= 8'd128;
      drained <= 1'b1;
    end else if (start) begin
      written <= '0;
      issued <= '0;
      received <= '0;
      drained <= 1'b0;
    end else begin
      written <= written + 8'(result_written);
      issued <= issued + 8'(drain_grant);
      received <= received + 8'(drain_response);
      if (received == 8'd127 && drain_response) begin
        drained <= 1'b1;
      end
    end
  end

  // Buffer beats for the chain
  logic pop;

  gorai_queue #(.WIDTH(64), .DEPTH(DRAIN_DEPTH)) u_beats (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (drain_response),
    .push_data   (response_data),
    .pop         (pop),
    .head_valid  (result_valid),
    .head_data   (result_data),
    .count       (held)
  );

  assign pop = result_valid && result_ready;

  // Mark the transform's last beat
  logic [6:0] beat;

  assign result_last = beat == 7'd127;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
    end else if (pop) begin
      beat <= beat + 7'd1;
    end
  end

endmodule
