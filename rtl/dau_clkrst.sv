// Clocks and resets
module dau_clkrst (
  input  logic core_clk,
  input  logic ring_clk,
  input  logic core_rst_n,
  input  logic ring_rst_n,
  input  logic test_mode,
  input  logic scan_en,

  // resets by domain
  output logic core_rst_sync_n,
  output logic ring_rst_sync_n,
  output logic core_func_ready,
  output logic core_in_reset_ring,
  output logic ring_in_reset_core,
  output logic test_en,

  // unit clock gates on the core trunk
  input  logic mont_clock_request,
  input  logic hash_clock_request,
  input  logic seq_clock_request,
  input  logic mem_clock_request,
  output logic mont_clk,
  output logic hash_clk,
  output logic seq_clk,
  output logic mem_clk
);

  logic core_sync_rst_n;
  logic ring_sync_rst_n;
  logic core_func_rst_n;
  logic ring_func_rst_n;
  logic core_ok_ring;
  logic ring_ok_core;
  logic mont_enable;
  logic hash_enable;
  logic seq_enable;
  logic mem_enable;

  // Scan enable acts only under test mode
  assign test_en = test_mode & scan_en;

  // Hold both functional synchronizers in reset during test mode
  assign core_sync_rst_n = core_rst_n & ~test_mode;
  assign ring_sync_rst_n = ring_rst_n & ~test_mode;

  dau_sync u_core_rst_sync (
    .clk  (core_clk),
    .rst_n(core_sync_rst_n),
    .d    (1'b1),
    .q    (core_func_rst_n)
  );

  dau_sync u_ring_rst_sync (
    .clk  (ring_clk),
    .rst_n(ring_sync_rst_n),
    .d    (1'b1),
    .q    (ring_func_rst_n)
  );

  // Test reset mux
  assign core_rst_sync_n = test_mode ? core_rst_n : core_func_rst_n;
  assign ring_rst_sync_n = test_mode ? ring_rst_n : ring_func_rst_n;

  // The mask is taken from the synchronizer itself, not from the muxed reset.
  // After test mode it opens only once the scanned flops have been cleared
  // through the reset tree, so no scanned-in value reaches an output.
  assign core_func_ready = core_func_rst_n & ~test_mode;

  // Copy each reset into the other domain
  // A copy resets to "other side running", so a reset of one side alone does
  // not make it report the other side in reset. The handshake holds on both
  // sides cover the two edges before the copy has caught up.
  dau_sync #(
    .RESET_VALUE(1'b1)
  ) u_core_ok_ring_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_sync_n),
    .d    (core_func_rst_n),
    .q    (core_ok_ring)
  );

  dau_sync #(
    .RESET_VALUE(1'b1)
  ) u_ring_ok_core_sync (
    .clk  (core_clk),
    .rst_n(core_rst_sync_n),
    .d    (ring_func_rst_n),
    .q    (ring_ok_core)
  );

  assign core_in_reset_ring = ~core_ok_ring;
  assign ring_in_reset_core = ~ring_ok_core;

  // Register the unit enables on the trunk
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      mont_enable <= 1'b0;
      hash_enable <= 1'b0;
      seq_enable  <= 1'b0;
      mem_enable  <= 1'b0;
    end else begin
      mont_enable <= mont_clock_request;
      hash_enable <= hash_clock_request;
      seq_enable  <= seq_clock_request;
      mem_enable  <= mem_clock_request;
    end
  end

  // Unit gates near the root
  dau_icg u_mont_icg (
    .clk    (core_clk),
    .enable (mont_enable),
    .test_en(test_en),
    .gclk   (mont_clk)
  );

  dau_icg u_hash_icg (
    .clk    (core_clk),
    .enable (hash_enable),
    .test_en(test_en),
    .gclk   (hash_clk)
  );

  dau_icg u_seq_icg (
    .clk    (core_clk),
    .enable (seq_enable),
    .test_en(test_en),
    .gclk   (seq_clk)
  );

  // Macro branch, taken off ahead of the unit gates
  dau_icg u_mem_icg (
    .clk    (core_clk),
    .enable (mem_enable),
    .test_en(test_en),
    .gclk   (mem_clk)
  );

endmodule
