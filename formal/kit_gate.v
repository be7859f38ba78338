// The kit's test-enabled latch clock gate, for the proofs on release 1.2's RTL: the latch is open
// while the clock is low and holds the enable (or the scan enable) through the high phase
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);
  reg enable_latched;
  always @* if (!CLK) enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule
