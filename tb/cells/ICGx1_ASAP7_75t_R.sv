// Clock gate cell model
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // Hold the enable while the clock is high
  // The latch updates with a blocking assignment, so that the gated edge falls in
  // the same scheduling region as the clock edge and gated flops sample old values.
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
