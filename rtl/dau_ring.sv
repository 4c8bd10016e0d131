// Register ring node
module dau_ring (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       core_in_reset,

  input  logic [7:0] ring_in_data,
  input  logic       ring_in_valid,
  output logic [7:0] ring_out_data,
  output logic       ring_out_valid,

  // register access toward the core, four-phase
  output logic       access_request,
  output logic       access_write,
  output logic [4:0] access_address,
  output logic [7:0] access_wdata,
  input  logic       access_ack,
  input  logic [7:0] access_rdata,
  input  logic       access_error,
  input  logic       access_reset_seen,

  // lock bit, four-phase
  output logic       lock_request,
  input  logic       lock_ack
);

endmodule
