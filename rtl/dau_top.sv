// Debug authentication unit
module dau_top #(
  parameter int ELEMENTS = 4
) (
  // clocks, resets and test
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  // debugger mailbox
  input  logic [31:0]  mbox_req_data,
  input  logic         mbox_req_valid,
  output logic         mbox_req_ready,
  output logic [31:0]  mbox_rsp_data,
  output logic         mbox_rsp_valid,
  input  logic         mbox_rsp_ready,

  // debug APB from the debug port
  input  logic         dapb_psel,
  input  logic         dapb_penable,
  input  logic         dapb_pwrite,
  input  logic [31:0]  dapb_paddr,
  input  logic [31:0]  dapb_pwdata,
  input  logic [3:0]   dapb_pstrb,
  input  logic [2:0]   dapb_pprot,
  output logic [31:0]  dapb_prdata,
  output logic         dapb_pready,
  output logic         dapb_pslverr,

  // debug APB toward the cores
  output logic         tapb_psel,
  output logic         tapb_penable,
  output logic         tapb_pwrite,
  output logic [31:0]  tapb_paddr,
  output logic [31:0]  tapb_pwdata,
  output logic [3:0]   tapb_pstrb,
  output logic [2:0]   tapb_pprot,
  input  logic [31:0]  tapb_prdata,
  input  logic         tapb_pready,
  input  logic         tapb_pslverr,

  // domain enables
  output logic [7:0]   dom_invasive_en,
  output logic [7:0]   dom_noninvasive_en,
  output logic [7:0]   dom_secure_en,
  output logic [7:0]   dom_trace_en,
  output logic [31:0]  dom_cti_gate,

  // entropy source
  input  logic [31:0]  trng_data,
  input  logic         trng_valid,
  output logic         trng_ready,

  // fuses
  input  logic [255:0] fuse_key_digest,
  input  logic [63:0]  fuse_device_id,
  input  logic         fuse_valid,

  // register ring
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid
);

endmodule
