// Input ring and mover
module gorai_mover (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Chain input words
  input  logic        take_valid,
  input  logic [63:0] take_data,
  input  logic        take_last,
  output logic        take_ready,

  // Ring writes and reads through the shared-memory port
  output logic        input_request,
  output logic [6:0]  input_address,
  output logic [63:0] input_data,
  output logic        input_full,
  input  logic        input_grant,
  output logic        mover_request,
  output logic [6:0]  mover_address,
  input  logic        mover_grant,
  input  logic        mover_response,
  input  logic [63:0] response_data,

  // Data memory writes
  output logic        move_write,
  output logic [6:0]  move_word,
  output logic        move_half,
  output logic [63:0] move_data,
  input  logic        move_allowed,

  // Transform control
  input  logic        start,
  input  logic        release_memory,
  output logic        input_ready,
  output logic        framing_error
);

  localparam int MOVE_DEPTH = 8;

  // Buffer the chain's words
  logic        input_valid;
  logic [64:0] input_head;
  logic [1:0]  input_count;

  gorai_queue #(.WIDTH(65), .DEPTH(2)) u_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (take_valid && take_ready),
    .push_data   ({take_last, take_data}),
    .pop         (input_grant),
    .head_valid  (input_valid),
    .head_data   (input_head),
    .count       (input_count)
  );

  assign take_ready = input_count != 2'd2;
  assign input_full = input_count == 2'd2;

  // Write the ring while it has room
  // Only position 7 sees the flag on its own word, so a flag on any other
  // ring word than the 128th is the one framing error that every position can see.
  logic [7:0] ring_written;
  logic [7:0] ring_read;
  logic [7:0] ring_used;

  assign ring_used = ring_written - ring_read;
  assign input_request = input_valid && !ring_used[7];
  assign input_address = ring_written[6:0];
  assign input_data = input_head[63:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_written <= '0;
      framing_error <= 1'b0;
    end else begin
      framing_error <= input_grant && input_head[64] && ring_written[6:0] != 7'd127;
      if (input_grant) begin
        ring_written <= ring_written + 8'd1;
      end
    end
  end

  // Read ring words while the phase-1 area is free
  logic       enabled;
  logic [7:0] issued;
  logic [7:0] moved;
  logic [7:0] in_transit;

  assign in_transit = issued - moved;
  assign mover_request = enabled && !issued[7] && ring_used != '0 && in_transit < 8'(MOVE_DEPTH);
  assign mover_address = ring_read[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_read <= '0;
    end else if (mover_grant) begin
      ring_read <= ring_read + 8'd1;
    end
  end

  // Hold returned words until the data memories take them
  logic        move_valid;
  logic [3:0]  move_count;

  gorai_queue #(.WIDTH(64), .DEPTH(MOVE_DEPTH)) u_move (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (mover_response),
    .push_data   (response_data),
    .pop         (move_write),
    .head_valid  (move_valid),
    .head_data   (move_data),
    .count       (move_count)
  );

  // Write word m at phase-1 position bitrev7(m)
  assign move_write = move_valid && move_allowed;
  assign move_word = {1'b0, moved[0], moved[1], moved[2], moved[3], moved[4], moved[5]};
  assign move_half = moved[6];
  assign input_ready = moved[7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= 1'b1;
      issued <= '0;
      moved <= '0;
    end else if (start) begin
      enabled <= 1'b0;
      issued <= '0;
      moved <= '0;
    end else begin
      if (release_memory) begin
        enabled <= 1'b1;
      end
      issued <= issued + 8'(mover_grant);
      moved <= moved + 8'(move_write);
    end
  end

endmodule
