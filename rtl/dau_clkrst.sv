// Clocks and resets
module dau_clkrst (
  input  logic       core_clk,
  input  logic       ring_clk,
  input  logic       core_rst_n,
  input  logic       ring_rst_n,
  input  logic       test_mode,
  input  logic       scan_en,

  // resets by domain
  output logic       core_rst_sync_n,
  output logic       ring_rst_sync_n,
  output logic       core_func_ready,
  output logic       core_in_reset_ring,
  output logic       ring_in_reset_core,
  output logic       test_en,

  // unit clock gates on the core trunk, enables computed one cycle early
  input  logic       mont_clock_request,
  input  logic       hash_clock_request,
  input  logic       seq_clock_request,
  input  logic       mem_clock_request,
  output logic       mont_clk,
  output logic       hash_clk,
  output logic       seq_clk,
  output logic       mem_clk,

  // ring node gate
  input  logic       ring_clock_request,
  output logic       ring_node_clk
);

endmodule
