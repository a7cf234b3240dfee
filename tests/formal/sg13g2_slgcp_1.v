// Model of the kit's clock gate cell for a proof on one global clock.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);

  reg enable_held;
  wire enable_latched;

  // latch open while CLK is low
  assign enable_latched = CLK ? enable_held : (GATE | SCE);

  always @($global_clock) begin
    enable_held <= enable_latched;
  end

  // The held value equals the latch output while CLK is high, and taking it
  // keeps the enable out of the clock's combinational cone.
  assign GCLK = CLK & enable_held;

endmodule
