// Lane complex multiply-add
module gorai_cmac (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               issue,
  input  logic signed [15:0] a_i,
  input  logic signed [15:0] a_q,
  input  logic signed [15:0] b_i,
  input  logic signed [15:0] b_q,
  input  logic signed [15:0] c_i,
  input  logic signed [15:0] c_q,
  input  logic               neg_j,
  input  logic               subtract,
  input  logic               halve,
  input  logic               c_forward,
  input  logic               c_zero,
  output logic               result_valid,
  output logic signed [35:0] result_i,
  output logic signed [35:0] result_q
);

  // Negate A.i with saturation for the -j modifier
  logic signed [15:0] negated_a_i;
  logic signed [15:0] operand_a_i;
  logic signed [15:0] operand_a_q;

  assign negated_a_i = (a_i == 16'sh8000) ? 16'sh7fff : -a_i;
  assign operand_a_i = neg_j ? a_q : a_i;
  assign operand_a_q = neg_j ? negated_a_i : a_q;

  // Split B into a signed high byte and an unsigned low byte
  // Each 16x16 product is registered as two byte products, which shortens
  // M1 and leaves room for the lane's operand selection ahead of it. M2
  // merges them.
  logic signed [8:0] b_i_low;
  logic signed [8:0] b_q_low;
  logic signed [7:0] b_i_high;
  logic signed [7:0] b_q_high;

  assign b_i_low = {1'b0, b_i[7:0]};
  assign b_q_low = {1'b0, b_q[7:0]};
  assign b_i_high = b_i[15:8];
  assign b_q_high = b_q[15:8];

  // Register byte products in M1
  logic               m1_valid;
  logic               m1_subtract;
  logic               m1_halve;
  logic               m1_forward;
  logic               m1_zero;
  logic signed [15:0] m1_c_i;
  logic signed [15:0] m1_c_q;
  logic signed [24:0] m1_ii_low;
  logic signed [24:0] m1_qq_low;
  logic signed [24:0] m1_iq_low;
  logic signed [24:0] m1_qi_low;
  logic signed [23:0] m1_ii_high;
  logic signed [23:0] m1_qq_high;
  logic signed [23:0] m1_iq_high;
  logic signed [23:0] m1_qi_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
    end else begin
      m1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    m1_subtract <= subtract;
    m1_halve <= halve;
    m1_forward <= c_forward;
    m1_zero <= c_zero;
    m1_c_i <= c_i;
    m1_c_q <= c_q;
    m1_ii_low <= operand_a_i * b_i_low;
    m1_qq_low <= operand_a_q * b_q_low;
    m1_iq_low <= operand_a_i * b_q_low;
    m1_qi_low <= operand_a_q * b_i_low;
    m1_ii_high <= operand_a_i * b_i_high;
    m1_qq_high <= operand_a_q * b_q_high;
    m1_iq_high <= operand_a_i * b_q_high;
    m1_qi_high <= operand_a_q * b_i_high;
  end

  // Merge into real and imaginary products
  logic signed [32:0] product_i;
  logic signed [32:0] product_q;
  logic signed [32:0] signed_product_i;
  logic signed [32:0] signed_product_q;

  assign product_i = {m1_ii_high[23], m1_ii_high, 8'd0} + {{8{m1_ii_low[24]}}, m1_ii_low}
                   - {m1_qq_high[23], m1_qq_high, 8'd0} - {{8{m1_qq_low[24]}}, m1_qq_low};
  assign product_q = {m1_iq_high[23], m1_iq_high, 8'd0} + {{8{m1_iq_low[24]}}, m1_iq_low}
                   + {m1_qi_high[23], m1_qi_high, 8'd0} + {{8{m1_qi_low[24]}}, m1_qi_low};
  assign signed_product_i = m1_subtract ? -product_i : product_i;
  assign signed_product_q = m1_subtract ? -product_q : product_q;

  // Register accumulate operands in M2
  // A bubble is replayed as result + 0 without halving, so the result
  // register needs no load enable inside the forwarding loop.
  logic               m2_valid;
  logic               m2_halve;
  logic               m2_forward;
  logic signed [15:0] m2_c_i;
  logic signed [15:0] m2_c_q;
  logic signed [32:0] m2_product_i;
  logic signed [32:0] m2_product_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m2_valid <= 1'b0;
    end else begin
      m2_valid <= m1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (m1_valid) begin
      m2_halve <= m1_halve;
      m2_forward <= m1_forward & ~m1_zero;
      m2_product_i <= signed_product_i;
      m2_product_q <= signed_product_q;
    end else begin
      m2_halve <= 1'b0;
      m2_forward <= 1'b1;
      m2_product_i <= '0;
      m2_product_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (m1_zero) begin
      m2_c_i <= '0;
      m2_c_q <= '0;
    end else begin
      m2_c_i <= m1_c_i;
      m2_c_q <= m1_c_q;
    end
  end

  // Select C, shifted operand or forwarded result
  logic signed [35:0] addend_i;
  logic signed [35:0] addend_q;

  assign addend_i = m2_forward ? result_i : {{5{m2_c_i[15]}}, m2_c_i, 15'd0};
  assign addend_q = m2_forward ? result_q : {{5{m2_c_q[15]}}, m2_c_q, 15'd0};

  // Accumulate and halve in stage A
  logic signed [35:0] sum_i;
  logic signed [35:0] sum_q;

  assign sum_i = addend_i + {{3{m2_product_i[32]}}, m2_product_i};
  assign sum_q = addend_q + {{3{m2_product_q[32]}}, m2_product_q};

  always_ff @(posedge clk) begin
    result_i <= m2_halve ? (sum_i >>> 1) : sum_i;
    result_q <= m2_halve ? (sum_q >>> 1) : sum_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= m2_valid;
    end
  end

endmodule
