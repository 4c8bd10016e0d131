// Register file
module dau_regs #(
  parameter int ELEMENTS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_in_reset,

  // register access from the ring node, four-phase
  input  logic        access_request,
  input  logic        access_write,
  input  logic [4:0]  access_address,
  input  logic [7:0]  access_wdata,
  output logic        access_ack,
  output logic [7:0]  access_rdata,
  output logic        access_error,

  // register contents and status
  output logic [7:0]  mod_len,
  output logic        lock_write,
  input  logic        fail_increment,
  input  logic [7:0]  status,
  input  logic [7:0]  last_status,
  input  logic [15:0] mul_cycles,
  input  logic [63:0] permissions
);

endmodule
