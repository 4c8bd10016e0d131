// Permission registers and enables
module dau_domain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable_mask_n,

  // grants and locks from the sequencer
  input  logic        grant_valid,
  input  logic [63:0] grant_permissions,
  input  logic        lock,

  // ring lock request, ring domain level
  input  logic        ring_lock_request,
  output logic        ring_lock_ack,
  output logic        ring_lock,

  output logic [63:0] permissions,

  output logic [7:0]  dom_invasive_en,
  output logic [7:0]  dom_noninvasive_en,
  output logic [7:0]  dom_secure_en,
  output logic [7:0]  dom_trace_en,
  output logic [31:0] dom_cti_gate
);

endmodule
