// Clock gate cell models

// Yosys builds no model of these from the Liberty, because the latch output
// has no function there. The latch is open while CLK is low.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  reg enable_latch;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input  GATE;
  input  CLK;

  reg enable_latch;

  always @(CLK or GATE)
    if (!CLK)
      enable_latch = GATE;

  assign GCLK = CLK & enable_latch;
endmodule
