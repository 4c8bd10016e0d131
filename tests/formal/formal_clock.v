// Solver clock and start flag
module formal_clock (
  output reg clk,
  output reg start
);

  initial clk = 1'b0;
  initial start = 1'b1;

  // Toggle the clock at every solver step
  always @($global_clock) begin
    clk   <= !clk;
    start <= 1'b0;
  end

endmodule
