// SHA-256 and Hash_DRBG
module dau_hash (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  // entropy
  input  logic [31:0]  trng_data,
  input  logic         trng_valid,
  output logic         trng_ready,

  // command
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [1:0]   cmd_op,
  input  logic [63:0]  device_id,
  input  logic [63:0]  permissions,

  // key blob words
  input  logic [31:0]  blob_data,
  input  logic         blob_valid,
  input  logic         blob_last,
  output logic         blob_ready,

  // results
  output logic         done,
  output logic [255:0] nonce,
  output logic [255:0] digest,
  output logic         drbg_ready,
  output logic         busy
);

endmodule
