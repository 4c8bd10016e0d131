// Montgomery multiplier array
module dau_mont #(
  parameter int ELEMENTS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,

  // operation request
  input  logic             op_valid,
  output logic             op_ready,
  input  logic [2:0]       op_code,
  input  logic [5:0]       op_words,
  input  logic [15:0]      op_nprime,
  input  logic             op_abort,
  output logic             op_done,
  output logic             op_flag,
  output logic [15:0]      mul_cycles,
  output logic             busy,

  // host access while idle
  input  logic             host_valid,
  output logic             host_ready,
  input  logic             host_write,
  input  logic [2:0]       host_mem,
  input  logic [5:0]       host_addr,
  input  logic [63:0]      host_wdata,
  output logic [63:0]      host_rdata,
  output logic             host_rvalid,

  // memory ports, index 0 N, 1 R2, 2 S, 3 X, 4 T0, 5 T1
  output logic [5:0]       mem_ce,
  output logic [5:0]       mem_we,
  output logic [5:0][5:0]  mem_addr,
  output logic [5:0][63:0] mem_wdata,
  input  logic [5:0][63:0] mem_rdata
);

endmodule
