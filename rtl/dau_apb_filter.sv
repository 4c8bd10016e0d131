// Debug APB filter
module dau_apb_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        bus_enable,
  input  logic [63:0] permissions,

  input  logic        dapb_psel,
  input  logic        dapb_penable,
  input  logic        dapb_pwrite,
  input  logic [31:0] dapb_paddr,
  input  logic [31:0] dapb_pwdata,
  input  logic [3:0]  dapb_pstrb,
  input  logic [2:0]  dapb_pprot,
  output logic [31:0] dapb_prdata,
  output logic        dapb_pready,
  output logic        dapb_pslverr,

  output logic        tapb_psel,
  output logic        tapb_penable,
  output logic        tapb_pwrite,
  output logic [31:0] tapb_paddr,
  output logic [31:0] tapb_pwdata,
  output logic [3:0]  tapb_pstrb,
  output logic [2:0]  tapb_pprot,
  input  logic [31:0] tapb_prdata,
  input  logic        tapb_pready,
  input  logic        tapb_pslverr
);

endmodule
