// Isolation clamp: output forced low while the clamp is enabled
module gorai_clamp (
  input  logic data_in,
  input  logic pass,
  output logic data_out
);

  AND2x2_ASAP7_75t_R u_and (
    .A (data_in),
    .B (pass),
    .Y (data_out)
  );

endmodule
