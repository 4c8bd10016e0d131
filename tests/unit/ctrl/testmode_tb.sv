// Test-mode entry and exit
`timescale 1ns / 1ps

module testmode_tb;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;

  logic        core_rst_sync_n;
  logic        ring_rst_sync_n;
  logic        core_func_ready;
  logic        core_in_reset_ring;
  logic        ring_in_reset_core;
  logic        test_en;
  logic        mont_clk;
  logic        hash_clk;
  logic        seq_clk;
  logic        mem_clk;

  logic        core_rst_tree_n;
  logic        enable_mask_n;
  logic        seq_grant;
  logic        lock_any;
  logic [63:0] permissions;
  logic        ring_lock_ack;
  logic        ring_lock;
  logic [7:0]  dom_invasive_en;
  logic [7:0]  dom_noninvasive_en;
  logic [7:0]  dom_secure_en;
  logic [7:0]  dom_trace_en;
  logic [31:0] dom_cti_gate;

  logic        tapb_psel;
  logic        tapb_penable;
  logic [31:0] dapb_prdata;
  logic        dapb_pready;
  logic        dapb_pslverr;
  logic        tapb_pwrite;
  logic [31:0] tapb_paddr;
  logic [31:0] tapb_pwdata;
  logic [3:0]  tapb_pstrb;
  logic [2:0]  tapb_pprot;

  integer errors = 0;
  integer checks = 0;

  always #3.65 core_clk = ~core_clk;
  always #10 ring_clk = ~ring_clk;

  dau_clkrst u_clkrst (
    .core_clk          (core_clk),
    .ring_clk          (ring_clk),
    .core_rst_n        (core_rst_n),
    .ring_rst_n        (ring_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .core_rst_sync_n   (core_rst_sync_n),
    .ring_rst_sync_n   (ring_rst_sync_n),
    .core_func_ready   (core_func_ready),
    .core_in_reset_ring(core_in_reset_ring),
    .ring_in_reset_core(ring_in_reset_core),
    .test_en           (test_en),
    .mont_clock_request(1'b0),
    .hash_clock_request(1'b0),
    .seq_clock_request (1'b0),
    .mem_clock_request (1'b0),
    .mont_clk          (mont_clk),
    .hash_clk          (hash_clk),
    .seq_clk           (seq_clk),
    .mem_clk           (mem_clk)
  );

  // Delay the reset tree and the mask wire
  assign #1.5 core_rst_tree_n = core_rst_sync_n;
  assign #0.2 enable_mask_n = core_func_ready;

  // Stand-in for a sequencer flop that holds a grant
  always_ff @(posedge core_clk or negedge core_rst_tree_n) begin
    if (!core_rst_tree_n) begin
      seq_grant <= 1'b0;
    end else begin
      seq_grant <= seq_grant;
    end
  end

  dau_domain u_domain (
    .clk               (core_clk),
    .rst_n             (core_rst_tree_n),
    .test_en           (test_en),
    .enable_mask_n     (enable_mask_n),
    .ring_in_reset     (ring_in_reset_core),
    .grant_valid       (seq_grant),
    .grant_permissions (64'hffff_ffff_ffff_ffff),
    .lock              (1'b0),
    .ring_lock_request (1'b0),
    .ring_lock_ack     (ring_lock_ack),
    .ring_lock         (ring_lock),
    .lock_any          (lock_any),
    .permissions       (permissions),
    .dom_invasive_en   (dom_invasive_en),
    .dom_noninvasive_en(dom_noninvasive_en),
    .dom_secure_en     (dom_secure_en),
    .dom_trace_en      (dom_trace_en),
    .dom_cti_gate      (dom_cti_gate)
  );

  dau_apb_filter u_filter (
    .clk         (core_clk),
    .rst_n       (core_rst_tree_n),
    .test_en     (test_en),
    .bus_enable  (enable_mask_n),
    .lock        (lock_any),
    .permissions (permissions),
    .dapb_psel   (1'b0),
    .dapb_penable(1'b0),
    .dapb_pwrite (1'b0),
    .dapb_paddr  (32'h0),
    .dapb_pwdata (32'h0),
    .dapb_pstrb  (4'h0),
    .dapb_pprot  (3'h0),
    .dapb_prdata (dapb_prdata),
    .dapb_pready (dapb_pready),
    .dapb_pslverr(dapb_pslverr),
    .tapb_psel   (tapb_psel),
    .tapb_penable(tapb_penable),
    .tapb_pwrite (tapb_pwrite),
    .tapb_paddr  (tapb_paddr),
    .tapb_pwdata (tapb_pwdata),
    .tapb_pstrb  (tapb_pstrb),
    .tapb_pprot  (tapb_pprot),
    .tapb_prdata (32'h0),
    .tapb_pready (1'b1),
    .tapb_pslverr(1'b0)
  );

  wire any_output = |{dom_invasive_en, dom_noninvasive_en, dom_secure_en, dom_trace_en, dom_cti_gate,
                      tapb_psel, tapb_penable};

  task automatic check(input logic condition, input string message);
    checks = checks + 1;
    if (!condition) begin
      errors = errors + 1;
      $display("FAIL at %0t: %s", $realtime, message);
    end
  endtask

  // Watch for any pulse, however short, while outputs must stay low
  logic watch = 1'b0;
  integer pulses = 0;

  always @(any_output or watch) begin
    if (watch && any_output !== 1'b0) begin
      pulses = pulses + 1;
      $display("FAIL at %0t: enable or tapb select high", $realtime);
      errors = errors + 1;
    end
  end

  // Put a scanned-in grant state into the flops
  task automatic load_scan_state();
    u_domain.permissions    = 64'hffff_ffff_ffff_ffff;
    u_domain.enable_q       = 64'hffff_ffff_ffff_ffff;
    u_domain.output_pending = 1'b1;
    u_filter.east_psel      = 1'b1;
    u_filter.east_penable   = 1'b1;
    seq_grant               = 1'b1;
  endtask

  task automatic run_exit(input integer phase_steps);
    integer core_edges;
    integer ring_edges;

    $display("exit: test_mode falls %0.1f ns after a core edge", 0.7 * phase_steps);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    test_mode  = 1'b1;
    scan_en    = 1'b1;
    #0.5;
    check(test_en === 1'b1, "test_en low in shift");
    watch = 1'b1;

    // Shift: clocks run, flops hold scanned values
    repeat (4) @(posedge core_clk);
    load_scan_state();
    repeat (4) @(posedge core_clk);
    load_scan_state();
    #1;
    scan_en = 1'b0;
    @(posedge core_clk);
    load_scan_state();
    #(0.7 * phase_steps);

    // Leave test mode
    test_mode = 1'b0;
    #0.1;
    check(core_rst_sync_n === 1'b0 && ring_rst_sync_n === 1'b0, "functional reset not asserted on exit");
    core_edges = 0;
    while (core_rst_sync_n !== 1'b1) begin
      @(posedge core_clk);
      #0.1;
      core_edges = core_edges + 1;
    end
    check(core_edges == 2, $sformatf("core reset released after %0d edges", core_edges));
    ring_edges = 0;
    if (ring_rst_sync_n !== 1'b1) begin
      while (ring_rst_sync_n !== 1'b1) begin
        @(posedge ring_clk);
        #0.1;
        ring_edges = ring_edges + 1;
      end
    end
    check(ring_edges <= 2, $sformatf("ring reset released after %0d more edges", ring_edges));
    repeat (20) @(posedge core_clk);
    check(permissions == 64'h0 && seq_grant == 1'b0, "scanned state survived test mode");
    watch = 1'b0;
  endtask

  initial begin
    #50us;
    $display("FAIL: watchdog");
    $finish;
  end

  initial begin
    $display("testmode_tb: start");
    #30;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (5) @(posedge core_clk);

    $display("entry: enables and tapb select fall at once when test_mode rises");
    force u_domain.grant_valid = 1'b1;
    @(posedge core_clk);
    #1;
    release u_domain.grant_valid;
    repeat (3) @(posedge core_clk);
    check(dom_invasive_en == 8'hff && dom_cti_gate == 32'hffff_ffff, "grant did not reach the enables");
    #1.3;
    test_mode = 1'b1;
    #0.3;
    check(any_output === 1'b0, "enables not low at once in test mode");
    test_mode = 1'b0;
    repeat (6) @(posedge core_clk);

    $display("entry: scan_en without test_mode has no effect");
    force u_domain.grant_valid = 1'b1;
    @(posedge core_clk);
    #1;
    release u_domain.grant_valid;
    repeat (3) @(posedge core_clk);
    for (integer i = 0; i < 10; i++) begin
      scan_en = i[0];
      @(posedge core_clk);
      check(test_en === 1'b0, "test_en high without test_mode");
      check(dom_invasive_en == 8'hff && core_rst_sync_n === 1'b1, "scan_en disturbed functional mode");
    end
    scan_en = 1'b0;

    for (integer phase = 0; phase < 10; phase++) begin
      run_exit(phase);
    end

    if (errors == 0) begin
      $display("testmode_tb: PASS (%0d checks, %0d pulses)", checks, pulses);
    end else begin
      $display("testmode_tb: FAIL (%0d errors, %0d checks)", errors, checks);
    end
    $finish;
  end

endmodule
