// Single-port SRAM wrapper
module dau_sram (
  input  logic        mem_clk,
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        read;
  logic [63:0] dout;

  assign read = ce & ~we;

  // Tie the BIST port off and write full words only
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK      (mem_clk),
    .A_MEN      (ce),
    .A_WEN      (we),
    .A_REN      (read),
    .A_ADDR     (addr),
    .A_DIN      (wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (dout),
    .A_BM       ({64{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(6'd0),
    .A_BIST_DIN (64'd0),
    .A_BIST_BM  (64'd0)
  );

  // Capture DOUT with no logic in front. The macro holds DOUT between reads,
  // so loading on every edge gives the same data as loading after reads only.
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule
