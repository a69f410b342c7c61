// Operation address patterns
module gorai_address (
  input  logic [2:0] pattern,
  input  logic [1:0] slot,
  input  logic [6:0] outer,
  input  logic [6:0] inner,
  input  logic [2:0] position,
  input  logic [3:0] register_field,
  output logic [6:0] data_word,
  output logic [6:0] twiddle_word,
  output logic       twiddle_half,
  output logic [6:0] write_word,
  output logic       write_half,
  output logic [3:0] first,
  output logic [3:0] second,
  output logic       quarter,
  output logic [2:0] bank,
  output logic [7:0] bank_address,
  output logic       exchange,
  output logic       dm_write_allowed,
  output logic       sm_write_allowed,
  output logic       pattern_fault
);

  localparam logic [2:0] LINEAR = 3'd0;
  localparam logic [2:0] GROUP = 3'd1;
  localparam logic [2:0] EXCHANGE = 3'd2;
  localparam logic [2:0] COLUMN_FIRST = 3'd3;
  localparam logic [2:0] COLUMN_MIDDLE = 3'd4;
  localparam logic [2:0] COLUMN_LAST = 3'd5;

  // Place the group's two words: stage bit cleared, bits of the group index rotated
  logic [2:0] stage;
  logic [5:0] group_word;
  logic [5:0] group_index;
  logic [5:0] follower;
  logic [5:0] twiddle_mask;
  logic [5:0] group_twiddle;
  logic [5:0] group_current;

  assign stage = outer[2:0];
  assign follower = inner[5:0] + 6'(slot == 2'd3);

  always_comb begin
    group_index = {1'b0, inner[4:0]};
    group_word = '0;
    twiddle_mask = '0;
    case (stage)
      3'd0: begin
        group_word = {inner[4:0], 1'b0};
        twiddle_mask = 6'b000000;
      end
      3'd1: begin
        group_word = {inner[3:0], 1'b0, inner[4]};
        twiddle_mask = 6'b100000;
      end
      3'd2: begin
        group_word = {inner[2:0], 1'b0, inner[4:3]};
        twiddle_mask = 6'b110000;
      end
      3'd3: begin
        group_word = {inner[1:0], 1'b0, inner[4:2]};
        twiddle_mask = 6'b111000;
      end
      3'd4: begin
        group_word = {inner[0], 1'b0, inner[4:1]};
        twiddle_mask = 6'b111100;
      end
      default: begin
        group_word = {1'b0, inner[4:0]};
        twiddle_mask = 6'b111110;
      end
    endcase
  end

  // Take the twiddle exponent from the group index's upper bits
  assign group_twiddle = {follower[4:0], 1'b0} & twiddle_mask;
  assign group_current = {group_index[4:0], 1'b0} & twiddle_mask;

  // Step the last stage through the banks, starting at the position's bank
  logic [5:0] exchange_step;
  logic [5:0] twiddle_step;
  logic [5:0] exchange_word;
  logic [5:0] exchange_twiddle;

  assign exchange_step = inner[5:0] + {3'b000, position};
  assign twiddle_step = exchange_step + 6'(slot[0]);
  assign exchange_word = {exchange_step[5:4], exchange_step[2:0], exchange_step[3]};
  assign exchange_twiddle = {twiddle_step[5:4], twiddle_step[2:0], twiddle_step[3]};

  // Place the column butterflies and their twiddles
  logic [2:0] butterfly;
  logic [2:0] column_offset;
  logic [3:0] column_first;
  logic [3:0] column_second;
  logic       column_quarter;

  assign butterfly = inner[2:0];

  always_comb begin
    case (pattern)
      COLUMN_FIRST: begin
        column_first = {butterfly, 1'b0};
        column_second = {butterfly, 1'b1};
        column_offset = 3'd0;
        column_quarter = 1'b0;
      end
      COLUMN_MIDDLE: begin
        if (inner[3]) begin
          column_first = {butterfly[2], 1'b0, butterfly[1:0]};
          column_second = {butterfly[2], 1'b1, butterfly[1:0]};
          column_offset = {2'b01, butterfly[0]};
          column_quarter = butterfly[1];
        end else begin
          column_first = {butterfly[2:1], 1'b0, butterfly[0]};
          column_second = {butterfly[2:1], 1'b1, butterfly[0]};
          column_offset = 3'd1;
          column_quarter = butterfly[0];
        end
      end
      default: begin
        column_first = {1'b0, butterfly};
        column_second = {1'b1, butterfly};
        column_offset = {1'b1, butterfly[1:0]};
        column_quarter = butterfly[2];
      end
    endcase
  end

  // Select the pattern's addresses
  logic [6:0] column_twiddle_word;

  assign column_twiddle_word = 7'd80 + {2'b00, outer[2:0], 2'b00} + 7'(column_offset[2:1]);

  always_comb begin
    data_word = '0;
    twiddle_word = '0;
    twiddle_half = 1'b0;
    write_word = '0;
    write_half = 1'b0;
    first = register_field;
    second = register_field;
    quarter = 1'b0;
    bank = position;
    bank_address = '0;
    exchange = 1'b0;
    dm_write_allowed = 1'b0;
    sm_write_allowed = 1'b0;
    pattern_fault = 1'b0;
    case (pattern)
      LINEAR: begin
        data_word = {outer[0], inner[5:0]};
        twiddle_word = {outer[0], inner[5:0]};
        twiddle_half = slot[1];
        write_word = {outer[0], inner[5:0]};
        write_half = slot[1];
        first = inner[3:0];
        quarter = 1'b1;
        dm_write_allowed = 1'b1;
      end
      GROUP: begin
        data_word = (slot == 2'd0) ? {1'b0, group_word} : {1'b0, group_word | (6'd1 << stage)};
        twiddle_word = {3'b100, group_twiddle[4:1]};
        twiddle_half = group_twiddle[0];
        write_word = slot[0] ? {1'b0, group_word | (6'd1 << stage)} : {1'b0, group_word};
        write_half = slot[1];
        quarter = group_current[5];
        dm_write_allowed = 1'b1;
        pattern_fault = (outer > 7'd5);
      end
      EXCHANGE: begin
        data_word = {1'b0, exchange_word};
        twiddle_word = {3'b100, exchange_twiddle[4:1]};
        twiddle_half = exchange_twiddle[0];
        quarter = exchange_word[5];
        bank = exchange_word[3:1];
        bank_address = {1'b1, slot[0], exchange_word[5:4], position, exchange_word[0]};
        exchange = 1'b1;
        sm_write_allowed = 1'b1;
      end
      COLUMN_FIRST, COLUMN_MIDDLE, COLUMN_LAST: begin
        data_word = column_twiddle_word;
        twiddle_word = column_twiddle_word;
        twiddle_half = column_offset[0];
        first = column_first;
        second = column_second;
        quarter = column_quarter;
        bank_address = {1'b1, outer[2:0], slot[0], butterfly};
        sm_write_allowed = (pattern == COLUMN_LAST);
      end
      default: begin
        pattern_fault = 1'b1;
      end
    endcase
  end

endmodule
