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

endmodule
