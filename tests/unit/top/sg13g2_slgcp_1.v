// Clock gate cell, behavioural
// Stands in for the kit's UDP model, which Verilator cannot read. Used by the
// smoke test and lint only.
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latch;

  /* verilator lint_off LATCH */

  // Latch the enable while the clock is low
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;

endmodule
