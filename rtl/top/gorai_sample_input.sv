// West sample input
module gorai_sample_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_sync_n,
  input  logic [63:0] s_in_data,
  input  logic        s_in_valid,
  output logic        s_in_ready,
  input  logic        enable,
  input  logic        stop,
  input  logic        abort_request,
  output logic        abort_busy,
  output logic        at_boundary,
  output logic        stopped,
  input  logic        transforms_full,
  output logic        transform_end,
  output logic        transform_dropped,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_last,
  input  logic        word_ready
);

  localparam int SKID_DEPTH = 4;

  logic        ready;
  logic        edge_valid;
  logic [63:0] edge_data;
  logic [9:0]  beat_count;
  logic [9:0]  accepted;
  logic        boundary_hold;
  logic        abort_pending;
  logic        pad_push;
  logic        skid_push;
  logic [63:0] skid_push_data;
  logic        skid_pop;
  logic [63:0] skid_head;
  logic        skid_empty;
  logic [2:0]  skid_count;
  logic [3:0]  skid_committed;
  logic [2:0]  route_beat;
  logic        route_parity;
  logic        route_low;
  logic        route_high;
  logic [63:0] low_rows [2][4];
  logic [1:0]  row_full;
  logic        high_empty;
  logic [2:0]  high_count;
  logic [63:0] high_head;
  logic        high_pop;
  logic        emit_parity;
  logic [1:0]  emit_beat;
  logic        emit_half;
  logic [6:0]  emit_row;
  logic [63:0] emit_low;
  logic        word_ready_registered;
  logic        word_sent;

  // Gate ready with the reset
  // The synchronized reset falls as soon as the reset input asserts, so no beat
  // is taken in the cycle that resets the skid register.
  assign s_in_ready = ready && core_rst_sync_n;

  // Capture at the west edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
    end else begin
      edge_valid <= s_in_valid && s_in_ready;
    end
  end

  always_ff @(posedge clk) begin
    edge_data <= s_in_data;
  end

  // Count beats of the current transform
  assign skid_push = edge_valid || pad_push;
  assign skid_push_data = edge_valid ? edge_data : '0;
  assign transform_end = skid_push && (beat_count == 10'd1023);
  assign transform_dropped = pad_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (skid_push) begin
      beat_count <= beat_count + 1'b1;
    end
  end

  // Stop only at a transform boundary
  // A beat taken in this cycle is not known yet, so ready is dropped whenever
  // the next beat could start or end a transform and raised again a cycle later.
  assign accepted = beat_count + 10'(edge_valid);
  assign boundary_hold = (stop || transforms_full)
                      && ((accepted == '0) || ((accepted == 10'd1023) && ready));
  assign at_boundary = (beat_count == '0) && !edge_valid;
  assign stopped = at_boundary && !ready;

  // Pad an aborted transform with zeros
  assign pad_push = abort_pending && !ready && !edge_valid && (beat_count != '0)
                 && (skid_count < 3'(SKID_DEPTH));
  assign abort_busy = abort_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_pending <= 1'b0;
    end else if (abort_request) begin
      abort_pending <= 1'b1;
    end else if (!ready && !edge_valid && (beat_count == '0)) begin
      abort_pending <= 1'b0;
    end
  end

  // Allow a beat only with room behind the edge register
  assign skid_committed = 4'(skid_count) + 4'(skid_push) - 4'(skid_pop) + 4'(ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= enable && !abort_pending && !abort_request && !boundary_hold
            && (skid_committed < 4'(SKID_DEPTH));
    end
  end

  gorai_flop_fifo #(
    .WIDTH (64),
    .DEPTH (SKID_DEPTH)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (skid_push),
    .push_data (skid_push_data),
    .pop       (skid_pop),
    .head_data (skid_head),
    .empty     (skid_empty),
    .count     (skid_count)
  );

  // Route low beats to a row store, high beats to a queue
  // Beats 0 to 3 of a row hold x[0] to x[7] and wait in the row store, and
  // beats 4 to 7 pair with them to form two chain words each.
  assign route_low = !skid_empty && !route_beat[2] && !row_full[route_parity];
  assign route_high = !skid_empty && route_beat[2] && (high_count < 3'd4);
  assign skid_pop = route_low || route_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_beat <= '0;
      route_parity <= 1'b0;
    end else if (skid_pop) begin
      route_beat <= route_beat + 1'b1;
      if (route_beat == 3'd3) begin
        route_parity <= !route_parity;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (route_low) begin
      low_rows[route_parity][route_beat[1:0]] <= skid_head;
    end
  end

  gorai_flop_fifo #(
    .WIDTH (64),
    .DEPTH (4)
  ) u_high (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (route_high),
    .push_data (skid_head),
    .pop       (high_pop),
    .head_data (high_head),
    .empty     (high_empty),
    .count     (high_count)
  );

  // Emit chain words in position order
  // Like an engine, the input registers the FIFO's ready and offers the word
  // until a cycle in which that copy is 1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_ready_registered <= 1'b0;
    end else begin
      word_ready_registered <= word_ready;
    end
  end

  assign word_valid = !high_empty && row_full[emit_parity];
  assign word_sent = word_valid && word_ready_registered;
  assign high_pop = word_sent && emit_half;
  assign emit_low = low_rows[emit_parity][emit_beat];
  assign word_data = emit_half ? {high_head[63:32], emit_low[63:32]} : {high_head[31:0], emit_low[31:0]};
  assign word_last = (emit_row == 7'd127) && (emit_beat == 2'd3) && emit_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_parity <= 1'b0;
      emit_beat <= '0;
      emit_half <= 1'b0;
      emit_row <= '0;
    end else if (word_sent) begin
      emit_half <= !emit_half;
      if (emit_half) begin
        emit_beat <= emit_beat + 1'b1;
        if (emit_beat == 2'd3) begin
          emit_parity <= !emit_parity;
          emit_row <= emit_row + 1'b1;
        end
      end
    end
  end

  // Mark row stores full and free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_full <= '0;
    end else begin
      if (route_low && (route_beat == 3'd3)) begin
        row_full[route_parity] <= 1'b1;
      end
      if (high_pop && (emit_beat == 2'd3)) begin
        row_full[emit_parity] <= 1'b0;
      end
    end
  end

endmodule
