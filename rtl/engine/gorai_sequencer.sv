// Engine sequencer
module gorai_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  position,

  // Transform start and state
  input  logic        start,
  output logic        busy,
  output logic [1:0]  phase,
  output logic        transform_done,
  output logic        phase2_start,
  output logic [5:0]  fetch_pc,
  output logic [6:0]  fetch_outer,
  output logic [6:0]  fetch_inner,
  output logic        fault_instruction,
  output logic        fault_destination,
  output logic        fault_loop,

  // Program memory
  output logic        program_enable,
  output logic [5:0]  program_address,
  input  logic [27:0] program_word,

  // Interlocks
  input  logic        drained_all,
  input  logic        exchange_landed,
  output logic        exchange_consume,

  // Lane data memory read
  output logic        dm_read_enable,
  output logic [6:0]  dm_read_word,

  // Lane operand select
  output logic        issue,
  output logic        capture,
  output logic [2:0]  a_source,
  output logic [2:0]  b_source,
  output logic [2:0]  c_source,
  output logic [3:0]  a_register,
  output logic [3:0]  b_register,
  output logic [3:0]  c_register,
  output logic        neg_j,
  output logic        subtract,
  output logic        halve,
  output logic        c_forward,
  output logic        c_zero,
  output logic        load,
  output logic        load_half,
  output logic [3:0]  load_register,

  // Shared-memory operands and writes
  input  logic        sm_heads_valid,
  output logic        sm_pop,
  input  logic [3:0]  write_free,

  // Result writes
  output logic        rf_write,
  output logic [3:0]  rf_write_register,
  output logic        dm_write,
  output logic [6:0]  dm_write_word,
  output logic        dm_write_half,
  output logic        sm_write,
  output logic [2:0]  sm_write_bank,
  output logic [7:0]  sm_write_address,
  output logic        sm_write_exchange
);

  localparam logic [1:0] CLASS_PATTERN = 2'd0;
  localparam logic [1:0] CLASS_REGISTER = 2'd1;
  localparam logic [1:0] CLASS_CONTROL = 2'd2;

  localparam logic [1:0] DEST_NONE = 2'd0;
  localparam logic [1:0] DEST_RF = 2'd1;
  localparam logic [1:0] DEST_DM = 2'd2;
  localparam logic [1:0] DEST_SM = 2'd3;

  localparam logic [1:0] READ_NONE = 2'd0;
  localparam logic [1:0] READ_DATA = 2'd1;
  localparam logic [1:0] READ_LOAD = 2'd3;

  localparam logic [1:0] SYNC_DRAINED = 2'd0;
  localparam logic [1:0] SYNC_LANDED = 2'd1;
  localparam logic [1:0] SYNC_END = 2'd2;

  localparam logic [2:0] SOURCE_RF = 3'd0;
  localparam logic [2:0] SOURCE_DM_LOW = 3'd1;
  localparam logic [2:0] SOURCE_DM_HIGH = 3'd2;
  localparam logic [2:0] SOURCE_SM_LOW = 3'd3;
  localparam logic [2:0] SOURCE_SM_HIGH = 3'd4;

  localparam int STAGES = 5;

  // Hand over between stages
  logic word_valid;
  logic word_take;
  logic stopped;
  logic decode_valid;
  logic decode_advance;
  logic decode_stop;
  logic fetch_advance;
  logic select_valid;
  logic select_advance;
  logic pipeline_empty;

  // Fetch with two hardware loops
  logic [5:0] loop_start [2];
  logic [5:0] loop_end [2];
  logic [6:0] loop_last [2];
  logic       loop_active [2];
  logic       inner_hit;
  logic       outer_hit;
  logic       inner_again;
  logic       outer_again;
  logic [5:0] next_pc;

  assign inner_hit = loop_active[1] && fetch_pc == loop_end[1];
  assign outer_hit = loop_active[0] && fetch_pc == loop_end[0];
  assign inner_again = inner_hit && fetch_inner != loop_last[1];
  assign outer_again = outer_hit && fetch_outer != loop_last[0];

  always_comb begin
    if (inner_again) begin
      next_pc = loop_start[1];
    end else if (outer_again) begin
      next_pc = loop_start[0];
    end else begin
      next_pc = fetch_pc + 6'd1;
    end
  end

  // Execute loop words as they leave the program memory, and fetch no further than the end word
  logic [5:0] word_pc;
  logic [6:0] word_outer;
  logic [6:0] word_inner;
  logic       word_is_loop;
  logic       word_is_end;
  logic       loop_short;

  assign word_is_loop = word_valid && program_word[27:26] == CLASS_CONTROL && program_word[25:24] == 2'd0;
  assign word_is_end = word_valid && program_word[27:26] == CLASS_CONTROL && program_word[25:24] == 2'd1
                       && program_word[23:22] == SYNC_END;
  assign loop_short = word_is_loop && ({1'b0, program_word[5:0]} < {1'b0, word_pc} + 7'd2);
  assign word_take = word_valid && (word_is_loop || !decode_valid || decode_advance);
  assign fetch_advance = busy && !stopped && !word_is_end && (!word_valid || word_take);
  assign program_enable = fetch_advance;
  assign program_address = fetch_pc;

  // Hold the decoded word and its loop indices
  logic [27:0] instruction;
  logic [5:0]  decode_pc;
  logic [6:0]  decode_outer;
  logic [6:0]  decode_inner;
  logic [1:0]  word_class;
  logic        is_pattern;
  logic        is_register;
  logic        is_sync;
  logic [1:0]  sync_event;

  assign word_class = instruction[27:26];
  assign is_pattern = decode_valid && word_class == CLASS_PATTERN;
  assign is_register = decode_valid && word_class == CLASS_REGISTER;
  assign is_sync = decode_valid && word_class == CLASS_CONTROL && instruction[25:24] == 2'd1;
  assign sync_event = instruction[23:22];

  // Split the pattern fields
  logic [2:0] pattern;
  logic [1:0] slot;
  logic [2:0] a_code;
  logic [2:0] b_code;
  logic [2:0] c_code;
  logic [1:0] dest;
  logic       hold;
  logic [1:0] read_kind;
  logic [3:0] register_field;

  assign pattern = instruction[25:23];
  assign slot = instruction[22:21];
  assign a_code = instruction[20:18];
  assign b_code = instruction[17:15];
  assign c_code = instruction[14:12];
  assign dest = instruction[11:10];
  assign hold = instruction[6];
  assign read_kind = instruction[5:4];
  assign register_field = instruction[3:0];

  // Generate addresses
  logic [6:0] data_word;
  logic [6:0] twiddle_word;
  logic       twiddle_half;
  logic [6:0] pattern_write_word;
  logic       pattern_write_half;
  logic [3:0] first;
  logic [3:0] second;
  logic       quarter;
  logic [2:0] bank;
  logic [7:0] bank_address;
  logic       exchange;
  logic       dm_write_allowed;
  logic       sm_write_allowed;
  logic       pattern_fault;

  gorai_address u_address (
    .pattern          (pattern),
    .slot             (slot),
    .outer            (decode_outer),
    .inner            (decode_inner),
    .position         (position),
    .register_field   (register_field),
    .data_word        (data_word),
    .twiddle_word     (twiddle_word),
    .twiddle_half     (twiddle_half),
    .write_word       (pattern_write_word),
    .write_half       (pattern_write_half),
    .first            (first),
    .second           (second),
    .quarter          (quarter),
    .bank             (bank),
    .bank_address     (bank_address),
    .exchange         (exchange),
    .dm_write_allowed (dm_write_allowed),
    .sm_write_allowed (sm_write_allowed),
    .pattern_fault    (pattern_fault)
  );

  // Map operand codes onto lane sources and registers
  function automatic logic [2:0] pattern_source(input logic [2:0] code, input logic half);
    case (code)
      3'd3: return SOURCE_DM_LOW;
      3'd4: return SOURCE_DM_HIGH;
      3'd5: return half ? SOURCE_DM_HIGH : SOURCE_DM_LOW;
      3'd6: return SOURCE_SM_LOW;
      3'd7: return SOURCE_SM_HIGH;
      default: return SOURCE_RF;
    endcase
  endfunction

  function automatic logic [3:0] pattern_register(
    input logic [2:0] code,
    input logic [3:0] register_value,
    input logic [3:0] first_value,
    input logic [3:0] second_value
  );
    case (code)
      3'd1: return first_value;
      3'd2: return second_value;
      default: return register_value;
    endcase
  endfunction

  // Decode one operation for operand select
  logic       op_issue;
  logic       op_hold;
  logic [2:0] op_a_source;
  logic [2:0] op_b_source;
  logic [2:0] op_c_source;
  logic [3:0] op_a_register;
  logic [3:0] op_b_register;
  logic [3:0] op_c_register;
  logic       op_a_rf;
  logic       op_b_rf;
  logic       op_c_rf;
  logic       op_forward;
  logic       op_zero;
  logic       op_neg_j;
  logic       op_subtract;
  logic       op_halve;
  logic       op_load;
  logic       op_uses_sm;
  logic [1:0] op_dest;
  logic [3:0] op_rf_register;
  logic       op_reads;
  logic [6:0] op_read_word;
  logic       op_fault_instruction;
  logic       op_fault_destination;

  always_comb begin
    op_issue = 1'b0;
    op_hold = 1'b0;
    op_a_source = SOURCE_RF;
    op_b_source = SOURCE_RF;
    op_c_source = SOURCE_RF;
    op_a_register = '0;
    op_b_register = '0;
    op_c_register = '0;
    op_forward = 1'b0;
    op_zero = 1'b0;
    op_neg_j = 1'b0;
    op_subtract = 1'b0;
    op_halve = 1'b0;
    op_load = 1'b0;
    op_dest = DEST_NONE;
    op_rf_register = '0;
    op_reads = 1'b0;
    op_read_word = '0;
    op_fault_instruction = 1'b0;
    op_fault_destination = 1'b0;
    if (word_class == CLASS_REGISTER) begin
      op_issue = 1'b1;
      op_a_register = instruction[25:22];
      op_b_register = instruction[21:18];
      op_c_register = instruction[17:14];
      op_forward = (instruction[9:8] == 2'd1);
      op_zero = (instruction[9:8] == 2'd2);
      op_subtract = instruction[7];
      op_halve = instruction[6];
      op_neg_j = instruction[5];
      op_dest = instruction[4] ? DEST_RF : DEST_NONE;
      op_rf_register = instruction[13:10];
      op_fault_instruction = (instruction[9:8] == 2'd3);
    end else begin
      op_issue = (dest != DEST_NONE);
      op_hold = hold;
      op_a_source = pattern_source(a_code, twiddle_half);
      op_b_source = pattern_source(b_code, twiddle_half);
      op_c_source = pattern_source(c_code, 1'b0);
      op_a_register = pattern_register(a_code, register_field, first, second);
      op_b_register = pattern_register(b_code, register_field, first, second);
      op_c_register = (c_code == 3'd1) ? first : register_field;
      op_forward = (c_code == 3'd2);
      op_zero = (c_code == 3'd5);
      op_subtract = instruction[9];
      op_halve = instruction[8];
      op_neg_j = instruction[7] & quarter;
      op_load = (read_kind == READ_LOAD);
      op_dest = dest;
      op_rf_register = slot[0] ? second : first;
      op_reads = (read_kind != READ_NONE);
      op_read_word = (read_kind == READ_DATA) ? data_word : twiddle_word;
      op_fault_instruction = pattern_fault;
      op_fault_destination = (dest == DEST_DM && !dm_write_allowed) || (dest == DEST_SM && !sm_write_allowed);
    end
  end

  // An operation without a destination never reaches the multiply-add, so its operands are ignored
  logic op_gathers;

  assign op_gathers = op_issue && !op_hold;
  assign op_a_rf = op_gathers && op_a_source == SOURCE_RF;
  assign op_b_rf = op_gathers && op_b_source == SOURCE_RF;
  assign op_c_rf = op_gathers && op_c_source == SOURCE_RF && !op_forward && !op_zero;
  assign op_uses_sm = op_gathers
                      && (op_a_source == SOURCE_SM_LOW || op_a_source == SOURCE_SM_HIGH
                          || op_b_source == SOURCE_SM_LOW || op_b_source == SOURCE_SM_HIGH
                          || (!op_forward && !op_zero
                              && (op_c_source == SOURCE_SM_LOW || op_c_source == SOURCE_SM_HIGH)));

  // Track destinations from issue to the result write
  logic       stage_valid [STAGES];
  logic [1:0] stage_dest [STAGES];
  logic [3:0] stage_register [STAGES];
  logic [6:0] stage_word [STAGES];
  logic       stage_half [STAGES];
  logic [2:0] stage_bank [STAGES];
  logic [7:0] stage_address [STAGES];
  logic       stage_exchange [STAGES];

  // Hold the operation in operand select
  logic       select_issue;
  logic       select_hold;
  logic       select_a_rf;
  logic       select_b_rf;
  logic       select_c_rf;
  logic       select_load;
  logic       select_uses_sm;
  logic [1:0] select_dest;
  logic [3:0] select_rf_register;
  logic [6:0] select_dm_word;
  logic       select_dm_half;
  logic [2:0] select_bank;
  logic [7:0] select_address;
  logic       select_exchange;

  // Check a register against the writes in flight
  function automatic logic register_pending(
    input logic       stage_valid_value [STAGES],
    input logic [1:0] stage_dest_value [STAGES],
    input logic [3:0] stage_register_value [STAGES],
    input logic [3:0] register_value
  );
    logic pending;
    pending = 1'b0;
    for (int stage = 0; stage < STAGES; stage++) begin
      if (stage_valid_value[stage] && stage_dest_value[stage] == DEST_RF
          && stage_register_value[stage] == register_value) begin
        pending = 1'b1;
      end
    end
    return pending;
  endfunction

  logic       register_hazard;
  logic       load_hazard;
  logic       sm_empty_hazard;
  logic       sm_full_hazard;
  logic [2:0] sm_in_flight;

  always_comb begin
    sm_in_flight = '0;
    for (int stage = 0; stage < STAGES; stage++) begin
      sm_in_flight = sm_in_flight + 3'(stage_valid[stage] && stage_dest[stage] == DEST_SM);
    end
  end

  logic a_pending;
  logic b_pending;
  logic c_pending;

  assign a_pending = select_a_rf && register_pending(stage_valid, stage_dest, stage_register, a_register);
  assign b_pending = select_b_rf && register_pending(stage_valid, stage_dest, stage_register, b_register);
  assign c_pending = select_c_rf && register_pending(stage_valid, stage_dest, stage_register, c_register);
  assign register_hazard = a_pending || b_pending || c_pending;

  // A load also waits for older writes to its register, and for the write port
  assign load_hazard = select_load
                       && (register_pending(stage_valid, stage_dest, stage_register, load_register)
                           || (stage_valid[STAGES-1] && stage_dest[STAGES-1] == DEST_RF));
  assign sm_empty_hazard = select_uses_sm && !sm_heads_valid;
  assign sm_full_hazard = select_dest == DEST_SM && ({1'b0, sm_in_flight} >= write_free);

  assign select_advance = select_valid && !register_hazard && !load_hazard && !sm_empty_hazard && !sm_full_hazard;
  assign issue = select_advance && select_issue;
  assign capture = select_advance && select_issue && !select_hold;
  assign sm_pop = select_advance && select_uses_sm;
  assign load = select_advance && select_load;

  // Check the data memory read against writes in flight
  logic read_hazard;

  always_comb begin
    read_hazard = select_valid && select_dest == DEST_DM && select_dm_word == op_read_word;
    for (int stage = 0; stage < STAGES; stage++) begin
      if (stage_valid[stage] && stage_dest[stage] == DEST_DM && stage_word[stage] == op_read_word) begin
        read_hazard = 1'b1;
      end
    end
  end

  // Decide whether the decoded word moves on
  logic op_word;
  logic sync_reserved;
  logic fault_now;

  assign op_word = is_pattern || is_register;
  assign sync_reserved = is_sync && sync_event == 2'd3;
  assign fault_now = decode_valid
                     && (word_class == 2'd3
                         || (!is_sync && word_class == CLASS_CONTROL)
                         || (op_word && (op_fault_instruction || op_fault_destination))
                         || sync_reserved);
  assign pipeline_empty = !select_valid && !stage_valid[0] && !stage_valid[1] && !stage_valid[2]
                          && !stage_valid[3] && !stage_valid[4];
  assign decode_stop = fault_now || (is_sync && sync_event == SYNC_END);

  always_comb begin
    decode_advance = 1'b0;
    if (fault_now) begin
      decode_advance = pipeline_empty;
    end else if (op_word) begin
      decode_advance = (!select_valid || select_advance) && !(op_reads && read_hazard);
    end else if (is_sync) begin
      case (sync_event)
        SYNC_DRAINED: decode_advance = drained_all;
        SYNC_LANDED: decode_advance = exchange_landed;
        default: decode_advance = pipeline_empty;
      endcase
    end
  end

  assign dm_read_enable = op_word && decode_advance && op_reads;
  assign dm_read_word = op_read_word;

  // Run the fetch state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      phase <= 2'd0;
      stopped <= 1'b0;
      word_valid <= 1'b0;
      decode_valid <= 1'b0;
      fetch_pc <= '0;
      fetch_outer <= '0;
      fetch_inner <= '0;
      loop_active[0] <= 1'b0;
      loop_active[1] <= 1'b0;
    end else if (!busy) begin
      if (start) begin
        busy <= 1'b1;
        phase <= 2'd1;
        stopped <= 1'b0;
        fetch_pc <= '0;
        fetch_outer <= '0;
        fetch_inner <= '0;
        loop_active[0] <= 1'b0;
        loop_active[1] <= 1'b0;
      end
    end else begin
      if (fetch_advance) begin
        word_valid <= 1'b1;
        fetch_pc <= next_pc;
        if (inner_again) begin
          fetch_inner <= fetch_inner + 7'd1;
        end else begin
          if (inner_hit) begin
            loop_active[1] <= 1'b0;
            fetch_inner <= '0;
          end
          if (outer_again) begin
            fetch_outer <= fetch_outer + 7'd1;
          end else if (outer_hit) begin
            loop_active[0] <= 1'b0;
            fetch_outer <= '0;
          end
        end
      end else if (word_take) begin
        word_valid <= 1'b0;
      end

      // Set up a loop whose body starts at the word being fetched
      if (word_take && word_is_loop && !loop_short) begin
        loop_active[program_word[23]] <= 1'b1;
      end
      if (word_take && word_is_end) begin
        stopped <= 1'b1;
      end

      // Pass other words to decode
      if (word_take && !word_is_loop) begin
        decode_valid <= 1'b1;
      end else if (decode_advance) begin
        decode_valid <= 1'b0;
      end

      // Leave at the end word or a fault once the pipeline has drained
      if (decode_stop && decode_advance) begin
        busy <= 1'b0;
        phase <= 2'd0;
        word_valid <= 1'b0;
        decode_valid <= 1'b0;
      end else if (word_take && loop_short) begin
        busy <= 1'b0;
        phase <= 2'd0;
        word_valid <= 1'b0;
        decode_valid <= 1'b0;
      end else if (is_sync && sync_event == SYNC_LANDED && decode_advance) begin
        phase <= 2'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_take && word_is_loop) begin
      loop_start[program_word[23]] <= word_pc + 6'd1;
      loop_end[program_word[23]] <= program_word[5:0];
      loop_last[program_word[23]] <= program_word[22:16];
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_advance) begin
      word_pc <= fetch_pc;
      word_outer <= fetch_outer;
      word_inner <= fetch_inner;
    end
  end

  always_ff @(posedge clk) begin
    if (word_take && !word_is_loop) begin
      instruction <= program_word;
      decode_pc <= word_pc;
      decode_outer <= word_outer;
      decode_inner <= word_inner;
    end
  end

  // Report events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transform_done <= 1'b0;
      phase2_start <= 1'b0;
      exchange_consume <= 1'b0;
      fault_instruction <= 1'b0;
      fault_destination <= 1'b0;
      fault_loop <= 1'b0;
    end else begin
      transform_done <= busy && decode_advance && is_sync && sync_event == SYNC_END && !fault_now;
      phase2_start <= busy && decode_advance && is_sync && sync_event == SYNC_LANDED;
      exchange_consume <= busy && decode_advance && is_sync && sync_event == SYNC_LANDED;
      fault_instruction <= busy && decode_advance && fault_now && !(op_word && op_fault_destination);
      fault_destination <= busy && decode_advance && fault_now && op_word && op_fault_destination;
      fault_loop <= busy && word_take && loop_short;
    end
  end

  // Move the operation into operand select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else if (op_word && decode_advance && !fault_now) begin
      select_valid <= 1'b1;
    end else if (select_advance) begin
      select_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (op_word && decode_advance) begin
      select_issue <= op_issue;
      select_hold <= op_hold;
      a_source <= op_a_source;
      b_source <= op_b_source;
      c_source <= op_c_source;
      a_register <= op_a_register;
      b_register <= op_b_register;
      c_register <= op_c_register;
      select_a_rf <= op_a_rf;
      select_b_rf <= op_b_rf;
      select_c_rf <= op_c_rf;
      c_forward <= op_forward;
      c_zero <= op_zero;
      neg_j <= op_neg_j;
      subtract <= op_subtract;
      halve <= op_halve;
      select_load <= op_load;
      load_half <= twiddle_half;
      load_register <= register_field;
      select_uses_sm <= op_uses_sm;
      select_dest <= op_dest;
      select_rf_register <= op_rf_register;
      select_dm_word <= pattern_write_word;
      select_dm_half <= pattern_write_half;
      select_bank <= bank;
      select_address <= bank_address;
      select_exchange <= exchange;
    end
  end

  // Shift the shadow pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= issue && select_dest != DEST_NONE;
      for (int stage = 1; stage < STAGES; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_dest[0] <= select_dest;
    stage_register[0] <= select_rf_register;
    stage_word[0] <= select_dm_word;
    stage_half[0] <= select_dm_half;
    stage_bank[0] <= select_bank;
    stage_address[0] <= select_address;
    stage_exchange[0] <= select_exchange;
    for (int stage = 1; stage < STAGES; stage++) begin
      stage_dest[stage] <= stage_dest[stage-1];
      stage_register[stage] <= stage_register[stage-1];
      stage_word[stage] <= stage_word[stage-1];
      stage_half[stage] <= stage_half[stage-1];
      stage_bank[stage] <= stage_bank[stage-1];
      stage_address[stage] <= stage_address[stage-1];
      stage_exchange[stage] <= stage_exchange[stage-1];
    end
  end

  // Write the results
  assign rf_write = stage_valid[STAGES-1] && stage_dest[STAGES-1] == DEST_RF;
  assign rf_write_register = stage_register[STAGES-1];
  assign dm_write = stage_valid[STAGES-1] && stage_dest[STAGES-1] == DEST_DM;
  assign dm_write_word = stage_word[STAGES-1];
  assign dm_write_half = stage_half[STAGES-1];
  assign sm_write = stage_valid[STAGES-1] && stage_dest[STAGES-1] == DEST_SM;
  assign sm_write_bank = stage_bank[STAGES-1];
  assign sm_write_address = stage_address[STAGES-1];
  assign sm_write_exchange = stage_exchange[STAGES-1];

  // Arm the checks once a reset has been seen
  // A simulation that starts from random state would otherwise judge the
  // power-up contents before the reset reaches this block. Synthesis drops the
  // flag with the assertions that read it.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Check that no operand is read while its producer is in flight
  operand_ready: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) capture |-> !(a_pending || b_pending || c_pending))
    else $error("operand read while its producer is in flight");

endmodule
