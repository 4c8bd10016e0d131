// Permission registers and enables
module dau_domain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        enable_mask_n,
  input  logic        ring_in_reset,

  // grants and locks from the sequencer
  input  logic        grant_valid,
  input  logic [63:0] grant_permissions,
  input  logic        lock,

  // ring lock, four-phase with the ring node
  input  logic        ring_lock_request,
  output logic        ring_lock_ack,
  output logic        ring_lock,

  // high in each cycle whose closing edge clears the permission registers by a lock
  output logic        lock_any,
  output logic [63:0] permissions,

  output logic [7:0]  dom_invasive_en,
  output logic [7:0]  dom_noninvasive_en,
  output logic [7:0]  dom_secure_en,
  output logic [7:0]  dom_trace_en,
  output logic [31:0] dom_cti_gate
);

  logic        lock_sync;
  logic        lock_hold;
  logic        lock_valid;
  logic        bank_enable;
  logic        bank_clk;
  logic        output_pending;
  logic        output_enable;
  logic        output_clk;
  logic [63:0] enable_q;

  // Synchronize the ring lock
  // Its reset value reads as busy, so a request still high from before a
  // core reset is not taken as a new lock.
  dau_sync #(
    .RESET_VALUE(1'b1)
  ) u_lock_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (ring_lock_request),
    .q    (lock_sync)
  );

  // Block the lock handshake across a ring reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_hold <= 1'b1;
    end else if (ring_in_reset) begin
      lock_hold <= 1'b1;
    end else if (!lock_sync) begin
      lock_hold <= 1'b0;
    end
  end

  assign lock_valid = lock_sync & ~lock_hold & ~ring_in_reset;

  // Acknowledge the ring lock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_lock_ack <= 1'b0;
    end else begin
      ring_lock_ack <= lock_valid;
    end
  end

  assign ring_lock = lock_valid & ~ring_lock_ack;
  assign lock_any  = lock | lock_valid;

  // Permission bank
  assign bank_enable = grant_valid | lock_any;

  dau_icg u_bank_icg (
    .clk    (clk),
    .enable (bank_enable),
    .test_en(test_en),
    .gclk   (bank_clk)
  );

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      permissions <= '0;
    end else if (lock_any) begin
      permissions <= '0;
    end else if (grant_valid) begin
      permissions <= grant_permissions;
    end
  end

  // Track a bank change not yet in the output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_pending <= 1'b0;
    end else begin
      output_pending <= bank_enable;
    end
  end

  // Enable output registers
  // A lock clears them in the same cycle as the bank, to save an edge on
  // the lock time.
  assign output_enable = output_pending | lock_any;

  dau_icg u_output_icg (
    .clk    (clk),
    .enable (output_enable),
    .test_en(test_en),
    .gclk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= '0;
    end else if (lock_any) begin
      enable_q <= '0;
    end else begin
      enable_q <= permissions;
    end
  end

  // Mask the outputs
  for (genvar d = 0; d < 8; d++) begin : g_domain
    assign dom_invasive_en[d]       = enable_q[8*d]     & enable_mask_n;
    assign dom_noninvasive_en[d]    = enable_q[8*d + 1] & enable_mask_n;
    assign dom_secure_en[d]         = enable_q[8*d + 2] & enable_mask_n;
    assign dom_trace_en[d]          = enable_q[8*d + 3] & enable_mask_n;
    assign dom_cti_gate[4*d +: 4]   = enable_q[8*d + 4 +: 4] & {4{enable_mask_n}};
  end

endmodule
