// Result rounding and saturation
module gorai_writeback (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic signed [35:0] in_i,
  input  logic signed [35:0] in_q,
  output logic               out_valid,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q
);

  // Round half up
  logic signed [36:0] rounded_i;
  logic signed [36:0] rounded_q;
  logic signed [21:0] scaled_i;
  logic signed [21:0] scaled_q;

  assign rounded_i = in_i + 37'sd16384;
  assign rounded_q = in_q + 37'sd16384;
  assign scaled_i = rounded_i[36:15];
  assign scaled_q = rounded_q[36:15];

  // Saturate to 16 bits
  logic signed [15:0] saturated_i;
  logic signed [15:0] saturated_q;

  always_comb begin
    if (scaled_i[21:15] == {7{scaled_i[15]}}) begin
      saturated_i = scaled_i[15:0];
    end else if (scaled_i[21]) begin
      saturated_i = 16'sh8000;
    end else begin
      saturated_i = 16'sh7fff;
    end
  end

  always_comb begin
    if (scaled_q[21:15] == {7{scaled_q[15]}}) begin
      saturated_q = scaled_q[15:0];
    end else if (scaled_q[21]) begin
      saturated_q = 16'sh8000;
    end else begin
      saturated_q = 16'sh7fff;
    end
  end

  // Register the write-back word
  always_ff @(posedge clk) begin
    if (in_valid) begin
      out_i <= saturated_i;
      out_q <= saturated_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

endmodule
