// Engine model for the top's unit tests
// It follows the engine's port rules but computes nothing: each position
// returns the chain words it took as its results, so the cluster's output
// repeats the re-paired input words in order.
module gorai_engine (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [2:0]  ctl_position,
  input  logic        ctl_run,
  input  logic        ctl_join,
  input  logic        ctl_drained_all,
  output logic        ctl_busy,
  output logic        ctl_drained,
  output logic        ctl_error,
  output logic        ctl_stop,
  input  logic        cfg_req_valid,
  input  logic        cfg_req_write,
  input  logic [11:0] cfg_req_addr,
  input  logic [31:0] cfg_req_wdata,
  output logic        cfg_rsp_valid,
  output logic [31:0] cfg_rsp_rdata,
  output logic        smm_req_valid,
  output logic        smm_req_write,
  output logic        smm_req_exchange,
  output logic [2:0]  smm_req_bank,
  output logic [7:0]  smm_req_addr,
  output logic [63:0] smm_req_wdata,
  input  logic        smm_req_credit,
  input  logic        smm_rsp_valid,
  input  logic [63:0] smm_rsp_rdata,
  input  logic        smb_req_valid,
  input  logic        smb_req_write,
  input  logic        smb_req_exchange,
  input  logic [7:0]  smb_req_addr,
  input  logic [63:0] smb_req_wdata,
  output logic        smb_rsp_valid,
  output logic [63:0] smb_rsp_rdata,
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
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int RESULT_DELAY = 40;

  // Flop outputs, shown as unknown while in reset
  logic        busy_q;
  logic        drained_q;
  logic        cfg_rsp_valid_q;
  logic [31:0] cfg_rsp_rdata_q;
  logic        smb_rsp_valid_q;
  logic [63:0] smb_rsp_rdata_q;
  logic        fifo_in_ready_q;
  logic        fifo_out_valid_q;
  logic [63:0] fifo_out_data_q;
  logic        fifo_out_result_q;
  logic        fifo_out_last_q;
  logic [3:0]  scan_q;

  assign ctl_busy = core_rst_n ? busy_q : 1'bx;
  assign ctl_drained = core_rst_n ? drained_q : 1'bx;
  assign ctl_error = core_rst_n ? 1'b0 : 1'bx;
  assign ctl_stop = core_rst_n ? 1'b0 : 1'bx;
  assign cfg_rsp_valid = core_rst_n ? cfg_rsp_valid_q : 1'bx;
  assign cfg_rsp_rdata = core_rst_n ? cfg_rsp_rdata_q : 'x;
  assign smm_req_valid = core_rst_n ? 1'b0 : 1'bx;
  assign smm_req_write = core_rst_n ? 1'b0 : 1'bx;
  assign smm_req_exchange = core_rst_n ? 1'b0 : 1'bx;
  assign smm_req_bank = core_rst_n ? 3'd0 : 'x;
  assign smm_req_addr = core_rst_n ? 8'd0 : 'x;
  assign smm_req_wdata = core_rst_n ? 64'd0 : 'x;
  assign smb_rsp_valid = core_rst_n ? smb_rsp_valid_q : 1'bx;
  assign smb_rsp_rdata = core_rst_n ? smb_rsp_rdata_q : 'x;
  assign fifo_in_ready = core_rst_n ? fifo_in_ready_q : 1'bx;
  assign fifo_out_valid = core_rst_n ? fifo_out_valid_q : 1'bx;
  assign fifo_out_data = core_rst_n ? fifo_out_data_q : 'x;
  assign fifo_out_result = core_rst_n ? fifo_out_result_q : 1'bx;
  assign fifo_out_last = core_rst_n ? fifo_out_last_q : 1'bx;
  assign scan_out = scan_q;

  // Shift the scan inputs through one flop
  always @(posedge core_clk) begin
    if (scan_en) begin
      scan_q <= scan_in;
    end else if (!core_rst_n) begin
      scan_q <= '0;
    end
  end

  // Register port: one answer per access, a few cycles later
  // After answering, the model waits for cfg_req_valid to fall before it
  // takes another access.
  logic        cfg_valid_in;
  logic        cfg_write_in;
  logic [11:0] cfg_addr_in;
  logic [31:0] cfg_wdata_in;
  logic        cfg_active;
  logic        cfg_answered;
  int          cfg_wait;
  logic [31:0] registers [16];

  always @(posedge core_clk) begin
    cfg_valid_in <= cfg_req_valid;
    cfg_write_in <= cfg_req_write;
    cfg_addr_in <= cfg_req_addr;
    cfg_wdata_in <= cfg_req_wdata;
    if (!core_rst_n) begin
      cfg_active <= 1'b0;
      cfg_answered <= 1'b0;
      cfg_rsp_valid_q <= 1'b0;
      cfg_rsp_rdata_q <= '0;
      cfg_wait <= 0;
      for (int i = 0; i < 16; i++) begin
        registers[i] <= {20'h0, 8'(ctl_position), 4'(i)};
      end
    end else begin
      cfg_rsp_valid_q <= 1'b0;
      if (!cfg_active) begin
        if (cfg_valid_in && !cfg_answered) begin
          cfg_active <= 1'b1;
          cfg_wait <= 1 + int'(cfg_addr_in[1:0]);
        end
        if (!cfg_valid_in) begin
          cfg_answered <= 1'b0;
        end
      end else if (cfg_wait > 1) begin
        cfg_wait <= cfg_wait - 1;
      end else begin
        cfg_rsp_valid_q <= 1'b1;
        cfg_rsp_rdata_q <= registers[cfg_addr_in[3:0]];
        if (cfg_write_in) begin
          registers[cfg_addr_in[3:0]] <= cfg_wdata_in;
        end
        cfg_active <= 1'b0;
        cfg_answered <= 1'b1;
      end
    end
  end

  // Bank: two cycles from request to read data
  logic [63:0] bank [256];
  logic        bank_read;
  logic [63:0] bank_data;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      bank_read <= 1'b0;
      smb_rsp_valid_q <= 1'b0;
      smb_rsp_rdata_q <= '0;
    end else begin
      bank_read <= smb_req_valid && !smb_req_write;
      if (smb_req_valid && smb_req_write) begin
        bank[smb_req_addr] <= smb_req_wdata;
      end
      bank_data <= bank[smb_req_addr];
      smb_rsp_valid_q <= bank_read;
      if (bank_read) begin
        smb_rsp_rdata_q <= bank_data;
      end
    end
  end

  // Chain input: registered, taken only where ready was granted
  logic        capture_valid;
  logic [65:0] capture_word;
  logic        ready_delayed;
  logic        ready_granted;
  logic [65:0] in_queue [$];

  // Chain state
  int          word_count;
  logic [63:0] taken [$];
  logic [63:0] results [$];
  int          transforms_waiting;
  int          result_timer;
  int          forward_count;
  int          result_index;
  logic        output_ready_seen;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      capture_valid <= 1'b0;
      ready_delayed <= 1'b0;
      ready_granted <= 1'b0;
      fifo_in_ready_q <= 1'b0;
      fifo_out_valid_q <= 1'b0;
      fifo_out_result_q <= 1'b0;
      fifo_out_last_q <= 1'b0;
      fifo_out_data_q <= '0;
      output_ready_seen <= 1'b0;
      in_queue.delete();
      taken.delete();
      results.delete();
      word_count = 0;
      transforms_waiting = 0;
      result_timer = 0;
      forward_count = 0;
      result_index = 0;
      busy_q <= 1'b0;
      drained_q <= 1'b1;
    end else begin
      logic        output_free;
      logic        owe;
      logic [65:0] head;
      logic        head_valid;
      logic        head_result;
      logic        head_last;
      logic        sent;
      capture_valid <= fifo_in_valid;
      capture_word <= {fifo_in_last, fifo_in_result, fifo_in_data};
      ready_delayed <= fifo_in_ready_q;
      ready_granted <= ready_delayed;
      output_ready_seen <= fifo_out_ready;
      if (capture_valid && ready_granted) begin
        in_queue.push_back(capture_word);
      end
      if (in_queue.size() > 4) begin
        $display("ERROR engine %0d: chain input overflow", ctl_position);
      end

      // Finish a transform some cycles after its last word, while running
      if ((transforms_waiting > 0) && ctl_run) begin
        if (result_timer == RESULT_DELAY) begin
          for (int i = 0; i < 128; i++) begin
            results.push_back(taken.pop_front());
          end
          transforms_waiting = transforms_waiting - 1;
          result_timer = 0;
        end else begin
          result_timer = result_timer + 1;
        end
      end

      // Take, insert or forward one word
      output_free = !fifo_out_valid_q || output_ready_seen;
      owe = (ctl_position != 3'd0) && (forward_count == int'(ctl_position));
      head_valid = (in_queue.size() != 0);
      head = head_valid ? in_queue[0] : '0;
      head_result = head[64];
      head_last = head[65];
      sent = 1'b0;
      if (head_valid && !head_result && (word_count == 0)) begin
        taken.push_back(head[63:0]);
        void'(in_queue.pop_front());
        if (taken.size() % 128 == 0) begin
          transforms_waiting = transforms_waiting + 1;
        end
        word_count = (head_last || (word_count == 7 - int'(ctl_position))) ? 0 : word_count + 1;
      end else if (output_free && (results.size() != 0) && (owe || (ctl_position == 3'd0))) begin
        fifo_out_data_q <= results.pop_front();
        fifo_out_result_q <= 1'b1;
        fifo_out_last_q <= (result_index == 127) && (ctl_position == 3'd7);
        result_index = (result_index + 1) % 128;
        forward_count = 0;
        sent = 1'b1;
      end else if (output_free && head_valid && !owe) begin
        fifo_out_data_q <= head[63:0];
        fifo_out_result_q <= head_result;
        fifo_out_last_q <= head_last;
        void'(in_queue.pop_front());
        if (head_result) begin
          forward_count = forward_count + 1;
        end else begin
          word_count = (head_last || (word_count == 7 - int'(ctl_position))) ? 0 : word_count + 1;
        end
        sent = 1'b1;
      end
      if (output_free) begin
        fifo_out_valid_q <= sent;
      end

      fifo_in_ready_q <= (in_queue.size() + int'(ready_delayed) + int'(fifo_in_ready_q)) < 4;
      busy_q <= (taken.size() != 0) || (transforms_waiting != 0);
      drained_q <= (results.size() == 0);
    end
  end

endmodule
