// Lane register file
module gorai_regfile (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic [3:0]  write_register,
  input  logic [31:0] write_data,
  input  logic [3:0]  read_a_register,
  input  logic [3:0]  read_b_register,
  input  logic [3:0]  read_c_register,
  output logic [31:0] read_a,
  output logic [31:0] read_b,
  output logic [31:0] read_c
);

  logic [31:0] values [16];

  // Hold each register under its own clock gate
  for (genvar register = 0; register < 16; register++) begin : g_register
    logic register_clk;
    logic [31:0] value;

    gorai_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable && write_register == 4'(register)),
      .test_enable (test_enable),
      .gated_clk   (register_clk)
    );

    always_ff @(posedge register_clk) begin
      value <= write_data;
    end

    assign values[register] = value;
  end

  // Read three ports
  assign read_a = values[read_a_register];
  assign read_b = values[read_b_register];
  assign read_c = values[read_c_register];

endmodule
