// Engine lane
module gorai_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Data memory read, one cycle ahead of operand select
  input  logic        dm_read_enable,
  input  logic [6:0]  dm_read_word,
  output logic [63:0] dm_read_data,

  // Operand select
  input  logic        issue,
  input  logic        capture,
  input  logic [2:0]  a_source,
  input  logic [2:0]  b_source,
  input  logic [2:0]  c_source,
  input  logic [3:0]  a_register,
  input  logic [3:0]  b_register,
  input  logic [3:0]  c_register,
  input  logic [63:0] sm_head,
  input  logic        neg_j,
  input  logic        subtract,
  input  logic        halve,
  input  logic        c_forward,
  input  logic        c_zero,

  // Twiddle load from the read register
  input  logic        load,
  input  logic        load_half,
  input  logic [3:0]  load_register,

  // Result writes
  input  logic        rf_write,
  input  logic [3:0]  rf_write_register,
  input  logic        dm_write,
  input  logic [6:0]  dm_write_word,
  input  logic        dm_write_half,
  output logic        result_valid,
  output logic [31:0] result,

  // Data memory writes from the mover and the register port
  input  logic        external_write,
  input  logic [6:0]  external_word,
  input  logic [1:0]  external_halves,
  input  logic [63:0] external_data
);

  localparam logic [2:0] SOURCE_DM_LOW = 3'd1;
  localparam logic [2:0] SOURCE_DM_HIGH = 3'd2;
  localparam logic [2:0] SOURCE_SM_LOW = 3'd3;
  localparam logic [2:0] SOURCE_SM_HIGH = 3'd4;

  // Write the data memory, pipeline first
  logic        memory_write;
  logic [6:0]  memory_write_word;
  logic [63:0] memory_write_data;
  logic [63:0] memory_write_mask;

  always_comb begin
    if (dm_write) begin
      memory_write = 1'b1;
      memory_write_word = dm_write_word;
      memory_write_data = {result, result};
      memory_write_mask = dm_write_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end else begin
      memory_write = external_write;
      memory_write_word = external_word;
      memory_write_data = external_data;
      memory_write_mask = {{32{external_halves[1]}}, {32{external_halves[0]}}};
    end
  end

  gorai_dm_ram u_dm (
    .clk          (clk),
    .read_enable  (dm_read_enable),
    .read_addr    (dm_read_word),
    .read_data    (dm_read_data),
    .write_enable (memory_write),
    .write_addr   (memory_write_word),
    .write_data   (memory_write_data),
    .write_mask   (memory_write_mask)
  );

  // Write the register file, twiddle loads first
  logic        register_write;
  logic [3:0]  register_write_register;
  logic [31:0] register_write_data;
  logic [31:0] read_a;
  logic [31:0] read_b;
  logic [31:0] read_c;

  assign register_write = load | rf_write;
  assign register_write_register = load ? load_register : rf_write_register;
  assign register_write_data = load ? (load_half ? dm_read_data[63:32] : dm_read_data[31:0]) : result;

  gorai_regfile u_regfile (
    .clk             (clk),
    .test_enable     (test_enable),
    .write_enable    (register_write),
    .write_register  (register_write_register),
    .write_data      (register_write_data),
    .read_a_register (a_register),
    .read_b_register (b_register),
    .read_c_register (c_register),
    .read_a          (read_a),
    .read_b          (read_b),
    .read_c          (read_c)
  );

  // Select operands
  function automatic logic [31:0] select_operand(
    input logic [2:0]  source,
    input logic [31:0] register_value,
    input logic [63:0] memory_word,
    input logic [63:0] shared_word
  );
    case (source)
      SOURCE_DM_LOW: return memory_word[31:0];
      SOURCE_DM_HIGH: return memory_word[63:32];
      SOURCE_SM_LOW: return shared_word[31:0];
      SOURCE_SM_HIGH: return shared_word[63:32];
      default: return register_value;
    endcase
  endfunction

  // Register the operands, which held operations reuse
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic        operands_clk;

  gorai_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (operands_clk)
  );

  always_ff @(posedge operands_clk) begin
    operand_a <= select_operand(a_source, read_a, dm_read_data, sm_head);
    operand_b <= select_operand(b_source, read_b, dm_read_data, sm_head);
    operand_c <= select_operand(c_source, read_c, dm_read_data, sm_head);
  end

  // Register the operation
  logic issued;
  logic issued_neg_j;
  logic issued_subtract;
  logic issued_halve;
  logic issued_forward;
  logic issued_zero;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 1'b0;
    end else begin
      issued <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issued_neg_j <= neg_j;
      issued_subtract <= subtract;
      issued_halve <= halve;
    end
  end

  // Hold the kind of C with the operands
  always_ff @(posedge clk) begin
    if (capture) begin
      issued_forward <= c_forward;
      issued_zero <= c_zero;
    end
  end

  // Multiply, add and round
  logic               product_valid;
  logic signed [35:0] product_i;
  logic signed [35:0] product_q;
  logic signed [15:0] result_i;
  logic signed [15:0] result_q;

  gorai_cmac u_cmac (
    .clk          (clk),
    .rst_n        (rst_n),
    .issue        (issued),
    .a_i          (operand_a[15:0]),
    .a_q          (operand_a[31:16]),
    .b_i          (operand_b[15:0]),
    .b_q          (operand_b[31:16]),
    .c_i          (operand_c[15:0]),
    .c_q          (operand_c[31:16]),
    .neg_j        (issued_neg_j),
    .subtract     (issued_subtract),
    .halve        (issued_halve),
    .c_forward    (issued_forward),
    .c_zero       (issued_zero),
    .result_valid (product_valid),
    .result_i     (product_i),
    .result_q     (product_q)
  );

  gorai_writeback u_writeback (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (product_valid),
    .in_i      (product_i),
    .in_q      (product_q),
    .out_valid (result_valid),
    .out_i     (result_i),
    .out_q     (result_q)
  );

  assign result = {result_q, result_i};

endmodule
