// Engine stage-chain port
module gorai_engine_chain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  position,
  input  logic        fifo_in_valid,
  input  logic [63:0] fifo_in_data,
  input  logic        fifo_in_result,
  input  logic        fifo_in_last,
  output logic        fifo_in_ready,
  output logic        fifo_out_valid,
  output logic [63:0] fifo_out_data,
  output logic        fifo_out_result,
  output logic        fifo_out_last,
  input  logic        fifo_out_ready,
  output logic        take_valid,
  output logic [63:0] take_data,
  output logic        take_last,
  input  logic        take_ready,
  input  logic        result_valid,
  input  logic [63:0] result_data,
  input  logic        result_last,
  output logic        result_ready
);

  localparam int DEPTH = 4;

  // Capture the chain input
  logic        capture_valid;
  logic [63:0] capture_data;
  logic        capture_result;
  logic        capture_last;
  logic        ready_delayed;
  logic        ready_granted;
  logic        push;

  always_ff @(posedge clk) begin
    capture_data <= fifo_in_data;
    capture_result <= fifo_in_result;
    capture_last <= fifo_in_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      ready_delayed <= 1'b0;
      ready_granted <= 1'b0;
    end else begin
      capture_valid <= fifo_in_valid;
      ready_delayed <= fifo_in_ready;
      ready_granted <= ready_delayed;
    end
  end

  // Accept a beat sent while the sender's copy of ready was 1
  assign push = capture_valid & ready_granted;

  // Buffer incoming beats
  logic [65:0] entries [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic        pop;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_result;
  logic        head_last;

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= {capture_result, capture_last, capture_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer <= read_pointer + 2'(pop);
      count <= count_next;
    end
  end

  assign count_next = count + 3'(push) - 3'(pop);
  assign head_valid = (count != '0);
  assign {head_result, head_last, head_data} = entries[read_pointer];

  // Raise ready only with room for two granted beats and one more
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_in_ready <= 1'b0;
    end else begin
      fifo_in_ready <= (count_next + 3'(ready_delayed) + 3'(fifo_in_ready)) < 3'(DEPTH);
    end
  end

  // Pick the input words of this engine
  logic [2:0] word_count;
  logic       head_input;
  logic       head_take;
  logic       take_load;

  assign head_input = head_valid & ~head_result;
  assign head_take = head_input & (word_count == '0);
  assign take_load = head_take & (~take_valid | take_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= '0;
    end else if (pop && head_input) begin
      if (head_last || word_count == ~position) begin
        word_count <= '0;
      end else begin
        word_count <= word_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
    end else if (take_load) begin
      take_valid <= 1'b1;
    end else if (take_ready) begin
      take_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_load) begin
      take_data <= head_data;
      take_last <= head_last;
    end
  end

  // Track the upstream result beats of the current group
  // Position p owes its own beat once it has forwarded the p beats of
  // positions 0 to p-1, and forwards nothing until that beat is inserted.
  logic       output_ready_seen;
  logic       output_free;
  logic [2:0] forward_count;
  logic       owe;
  logic       insert;
  logic       forward;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_ready_seen <= 1'b0;
    end else begin
      output_ready_seen <= fifo_out_ready;
    end
  end

  assign output_free = ~fifo_out_valid | output_ready_seen;
  // Position 0 lets a waiting input word go first, so that the drain
  // shares the chain with the next transform's input instead of filling it.
  logic       pass_first;

  assign pass_first = head_valid & ~head_take;
  assign owe = (position != '0) & (forward_count == position);
  assign result_ready = output_free & (owe | ((position == '0) & ~pass_first));
  assign insert = result_ready & result_valid;
  assign forward = head_valid & ~head_take & output_free & ~owe & ~insert;
  assign pop = take_load | forward;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_count <= '0;
    end else if (insert) begin
      forward_count <= '0;
    end else if (forward && head_result) begin
      forward_count <= forward_count + 3'd1;
    end
  end

  // Drive the chain output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_out_valid <= 1'b0;
    end else if (output_free) begin
      fifo_out_valid <= insert | forward;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_out_data <= '0;
      fifo_out_result <= 1'b0;
      fifo_out_last <= 1'b0;
    end else if (insert) begin
      fifo_out_data <= result_data;
      fifo_out_result <= 1'b1;
      fifo_out_last <= result_last & (position == 3'd7);
    end else if (forward) begin
      fifo_out_data <= head_data;
      fifo_out_result <= head_result;
      fifo_out_last <= head_last;
    end
  end

endmodule
