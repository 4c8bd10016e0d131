// Unknown outputs after reset
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_HALF_NS = 3.65;
  localparam real RING_HALF_NS = 10.0;
  localparam real RESET_NS = 60.0;
  localparam real SETTLE_NS = 120.0;
  localparam real WINDOW_NS = 400.0;
  localparam real STEP_NS = 0.1;

  logic         core_clk = 0;
  logic         ring_clk = 0;
  logic         core_rst_n = 1;
  logic         ring_rst_n = 1;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  logic [31:0]  mbox_req_data = '0;
  logic         mbox_req_valid = 0;
  logic         mbox_req_ready;
  logic [31:0]  mbox_rsp_data;
  logic         mbox_rsp_valid;
  logic         mbox_rsp_ready = 0;

  logic         dapb_psel = 0;
  logic         dapb_penable = 0;
  logic         dapb_pwrite = 0;
  logic [31:0]  dapb_paddr = '0;
  logic [31:0]  dapb_pwdata = '0;
  logic [3:0]   dapb_pstrb = '0;
  logic [2:0]   dapb_pprot = '0;
  logic [31:0]  dapb_prdata;
  logic         dapb_pready;
  logic         dapb_pslverr;

  logic         tapb_psel;
  logic         tapb_penable;
  logic         tapb_pwrite;
  logic [31:0]  tapb_paddr;
  logic [31:0]  tapb_pwdata;
  logic [3:0]   tapb_pstrb;
  logic [2:0]   tapb_pprot;
  logic [31:0]  tapb_prdata = '0;
  logic         tapb_pready = 0;
  logic         tapb_pslverr = 0;

  logic [7:0]   dom_invasive_en;
  logic [7:0]   dom_noninvasive_en;
  logic [7:0]   dom_secure_en;
  logic [7:0]   dom_trace_en;
  logic [31:0]  dom_cti_gate;

  logic [31:0]  trng_data = '0;
  logic         trng_valid = 0;
  logic         trng_ready;

  logic [255:0] fuse_key_digest = '0;
  logic [63:0]  fuse_device_id = '0;
  logic         fuse_valid = 0;

  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;

  dau_top dut (.*);

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(RING_HALF_NS) ring_clk = ~ring_clk;

  // Control outputs, one bit each
  localparam int CONTROLS = 14;
  localparam int ENABLES = 7;

  function automatic logic [CONTROLS-1:0] control_unknown();
    control_unknown = {
      $isunknown(mbox_req_ready),
      $isunknown(mbox_rsp_valid),
      $isunknown(dapb_pready),
      $isunknown(dapb_pslverr),
      $isunknown(tapb_psel),
      $isunknown(tapb_penable),
      $isunknown(tapb_pwrite),
      $isunknown(dom_invasive_en),
      $isunknown(dom_noninvasive_en),
      $isunknown(dom_secure_en),
      $isunknown(dom_trace_en),
      $isunknown(dom_cti_gate),
      $isunknown(trng_ready),
      $isunknown(ring_out_valid)
    };
  endfunction

  // Enables that must read exactly 0 in reset
  function automatic logic [ENABLES-1:0] enable_not_zero();
    enable_not_zero = {
      dom_invasive_en !== '0,
      dom_noninvasive_en !== '0,
      dom_secure_en !== '0,
      dom_trace_en !== '0,
      dom_cti_gate !== '0,
      tapb_psel !== 1'b0,
      tapb_penable !== 1'b0
    };
  endfunction

  function automatic string control_name(int index);
    string names [CONTROLS] = '{
      "ring_out_valid", "trng_ready", "dom_cti_gate", "dom_trace_en",
      "dom_secure_en", "dom_noninvasive_en", "dom_invasive_en",
      "tapb_pwrite", "tapb_penable", "tapb_psel", "dapb_pslverr",
      "dapb_pready", "mbox_rsp_valid", "mbox_req_ready"
    };
    return names[index];
  endfunction

  function automatic string enable_name(int index);
    string names [ENABLES] = '{
      "tapb_penable", "tapb_psel", "dom_cti_gate", "dom_trace_en",
      "dom_secure_en", "dom_noninvasive_en", "dom_invasive_en"
    };
    return names[index];
  endfunction

  logic [CONTROLS-1:0] unknown_seen = '0;
  logic [ENABLES-1:0]  enable_seen = '0;
  real                 first_unknown_ns [CONTROLS];
  int                  unknown_bits;

  initial begin
    real release_ns;

    $display("xcheck: inputs known, clocks running");
    #(2 * CORE_HALF_NS + 0.5);

    // Assert both resets for the minimum length
    $display("xcheck: resets asserted at %0.2f ns for %0.1f ns", $realtime, RESET_NS);
    core_rst_n = 0;
    ring_rst_n = 0;
    #1.0;
    for (real t = 1.0; t < RESET_NS; t += STEP_NS) begin
      enable_seen |= enable_not_zero();
      #(STEP_NS);
    end
    enable_seen |= enable_not_zero();

    // Release and let the synchronizers run out
    core_rst_n = 1;
    ring_rst_n = 1;
    release_ns = $realtime;
    $display("xcheck: resets released at %0.2f ns", release_ns);
    #(SETTLE_NS);

    // Watch every control output
    $display("xcheck: judging control outputs from %0.2f ns to %0.2f ns", $realtime, $realtime + WINDOW_NS);
    for (real t = 0.0; t < WINDOW_NS; t += STEP_NS) begin
      logic [CONTROLS-1:0] now;
      now = control_unknown();
      for (int i = 0; i < CONTROLS; i++) begin
        if (now[i] && !unknown_seen[i])
          first_unknown_ns[i] = $realtime;
      end
      unknown_seen |= now;
      #(STEP_NS);
    end

    // Report each check
    for (int i = ENABLES - 1; i >= 0; i--) begin
      if (enable_seen[i])
        $display("FAIL in_reset %s not 0 during reset", enable_name(i));
      else
        $display("PASS in_reset %s", enable_name(i));
    end
    unknown_bits = 0;
    for (int i = CONTROLS - 1; i >= 0; i--) begin
      if (unknown_seen[i]) begin
        unknown_bits++;
        $display("FAIL after_reset %s unknown at %0.2f ns", control_name(i), first_unknown_ns[i]);
      end else begin
        $display("PASS after_reset %s", control_name(i));
      end
    end
    $display("xcheck: unknown control outputs %0d", unknown_bits);
    $display("XCHECK DONE");
    $finish;
  end

  // Stop a hung simulation
  initial begin
    #5000;
    $display("FAIL watchdog at %0.2f ns", $realtime);
    $finish;
  end

endmodule
