// East result output
module gorai_result_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_sync_n,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_result,
  input  logic        in_last,
  output logic        in_ready,
  output logic [63:0] r_out_data,
  output logic        r_out_valid,
  input  logic        r_out_ready,
  input  logic        transform_end,
  input  logic        transform_dropped,
  output logic        transforms_full,
  output logic        drained,
  output logic [15:0] delivered_count,
  output logic [15:0] dropped_count,
  output logic        tag_error,
  output logic        last_error
);

  logic [7:0]  drop_flags;
  logic [2:0]  record_index;
  logic [2:0]  retire_index;
  logic [3:0]  outstanding;
  logic [9:0]  beat_count;
  logic        accept;
  logic        beat_in;
  logic        final_beat;
  logic        dropping;
  logic        retire;
  logic [64:0] fifo_head;
  logic        fifo_empty;
  logic        fifo_pop;
  logic [63:0] skid_data [2];
  logic [1:0]  skid_valid;
  logic [1:0]  skid_final;
  logic        read_pointer;
  logic        write_pointer;
  logic        transfer;
  logic        delivered;

  // Record each transform's drop flag in input order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_flags <= '0;
      record_index <= '0;
    end else if (transform_end) begin
      drop_flags[record_index] <= transform_dropped;
      record_index <= record_index + 1'b1;
    end
  end

  // Count result beats of the oldest transform
  assign beat_in = in_valid && accept && in_result;
  assign final_beat = (beat_count == 10'd1023);
  assign dropping = drop_flags[retire_index];
  assign retire = beat_in && final_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      retire_index <= '0;
    end else if (beat_in) begin
      beat_count <= beat_count + 1'b1;
      if (final_beat) begin
        retire_index <= retire_index + 1'b1;
      end
    end
  end

  // Track transforms between input and output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 4'(transform_end) - 4'(retire);
    end
  end

  assign transforms_full = (outstanding >= 4'd7);

  // Flag words that must never reach the east end
  assign tag_error = in_valid && accept && !in_result;
  assign last_error = beat_in && (in_last != final_beat);

  gorai_credit_fifo #(
    .WIDTH (65),
    .DEPTH (4)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .ready     (in_ready),
    .accept    (accept),
    .push      (beat_in && !dropping),
    .push_data ({final_beat, in_data}),
    .pop       (fifo_pop),
    .head_data (fifo_head),
    .empty     (fifo_empty)
  );

  // Fill the east register in turn
  assign fifo_pop = !fifo_empty && !skid_valid[write_pointer];

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      skid_data[write_pointer] <= fifo_head[63:0];
    end
  end

  // Send from the east register
  // Only the valid bits and the read pointer see r_out_ready, so the port
  // reaches a handful of flops.
  assign r_out_valid = skid_valid[read_pointer] && core_rst_sync_n;
  assign r_out_data = skid_data[read_pointer];
  assign transfer = r_out_valid && r_out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= '0;
      skid_final <= '0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      delivered <= 1'b0;
    end else begin
      if (fifo_pop) begin
        skid_valid[write_pointer] <= 1'b1;
        skid_final[write_pointer] <= fifo_head[64];
        write_pointer <= !write_pointer;
      end
      if (transfer) begin
        skid_valid[read_pointer] <= 1'b0;
        read_pointer <= !read_pointer;
      end
      delivered <= transfer && skid_final[read_pointer];
    end
  end

  assign drained = (outstanding == '0) && fifo_empty && (skid_valid == '0);

  // Count delivered and dropped transforms
  always_ff @(posedge clk) begin
    if (!core_rst_sync_n) begin
      delivered_count <= '0;
      dropped_count <= '0;
    end else begin
      if (delivered) begin
        delivered_count <= delivered_count + 1'b1;
      end
      if (retire && dropping) begin
        dropped_count <= dropped_count + 1'b1;
      end
    end
  end

endmodule
