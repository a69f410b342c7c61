// Isolation clamps for one engine's outputs
module gorai_clamp_bank #(
  parameter int WIDTH = 1
) (
  input  logic             pass,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    gorai_clamp u_clamp (
      .data_in  (data_in[i]),
      .pass     (pass),
      .data_out (data_out[i])
    );
  end

endmodule
