// Ring node, register file and crossing
`timescale 1ns / 1ps

module ring_tb;

  localparam real CORE_PERIOD = 7.3;
  localparam real RING_PERIOD = 20.0;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;

  logic [7:0]  ring_in_data = 8'h00;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;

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

  logic        access_request;
  logic        access_write;
  logic [4:0]  access_address;
  logic [7:0]  access_wdata;
  logic        access_ack;
  logic [7:0]  access_rdata;
  logic        access_error;
  logic        lock_request;
  logic        lock_ack;
  logic        ring_lock;

  logic        grant_valid = 1'b0;
  logic [63:0] grant_permissions = '0;
  logic        fail_increment = 1'b0;
  logic [7:0]  mod_len;
  logic        lock_any;
  logic [63:0] permissions;
  logic [7:0]  dom_invasive_en;
  logic [7:0]  dom_noninvasive_en;
  logic [7:0]  dom_secure_en;
  logic [7:0]  dom_trace_en;
  logic [31:0] dom_cti_gate;

  integer errors = 0;
  integer checks = 0;

  // Clocks
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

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

  dau_ring u_ring (
    .clk           (ring_clk),
    .rst_n         (ring_rst_sync_n),
    .test_en       (test_en),
    .core_in_reset (core_in_reset_ring),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .access_request(access_request),
    .access_write  (access_write),
    .access_address(access_address),
    .access_wdata  (access_wdata),
    .access_ack    (access_ack),
    .access_rdata  (access_rdata),
    .access_error  (access_error),
    .lock_request  (lock_request),
    .lock_ack      (lock_ack)
  );

  dau_regs #(
    .ELEMENTS(4)
  ) u_regs (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_en       (test_en),
    .ring_in_reset (ring_in_reset_core),
    .access_request(access_request),
    .access_write  (access_write),
    .access_address(access_address),
    .access_wdata  (access_wdata),
    .access_ack    (access_ack),
    .access_rdata  (access_rdata),
    .access_error  (access_error),
    .mod_len       (mod_len),
    .fail_increment(fail_increment),
    .status        (8'h35),
    .last_status   (8'h06),
    .mul_cycles    (16'h24c9),
    .permissions   (permissions)
  );

  dau_domain u_domain (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .test_en           (test_en),
    .enable_mask_n     (core_func_ready),
    .ring_in_reset     (ring_in_reset_core),
    .grant_valid       (grant_valid),
    .grant_permissions (grant_permissions),
    .lock              (1'b0),
    .ring_lock_request (lock_request),
    .ring_lock_ack     (lock_ack),
    .ring_lock         (ring_lock),
    .lock_any          (lock_any),
    .permissions       (permissions),
    .dom_invasive_en   (dom_invasive_en),
    .dom_noninvasive_en(dom_noninvasive_en),
    .dom_secure_en     (dom_secure_en),
    .dom_trace_en      (dom_trace_en),
    .dom_cti_gate      (dom_cti_gate)
  );

  // Ring edge counter
  integer ring_cycle = 0;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // Record every output byte
  logic [7:0] out_byte [0:65535];
  integer     out_edge [0:65535];
  integer     out_count = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      out_byte[out_count] = ring_out_data;
      out_edge[out_count] = ring_cycle;
      out_count = out_count + 1;
    end
  end

  wire any_enable_wire = |{dom_invasive_en, dom_noninvasive_en, dom_secure_en, dom_trace_en, dom_cti_gate};

  // Log the enables at every ring edge
  logic enabled_at_edge [0:65535];

  always @(posedge ring_clk) begin
    enabled_at_edge[ring_cycle % 65536] = any_enable();
  end

  // Time of the last fall of the enables
  realtime enables_fell = 0.0;

  always @(negedge any_enable_wire) begin
    enables_fell = $realtime;
  end

  // Count register accesses performed in the core
  integer performed = 0;
  integer performed_other = 0;
  integer ring_locks = 0;

  always @(posedge core_clk) begin
    if (u_regs.perform === 1'b1) begin
      if (access_address == 5'h03) begin
        performed = performed + 1;
      end else begin
        performed_other = performed_other + 1;
      end
    end
    if (ring_lock === 1'b1) begin
      ring_locks = ring_locks + 1;
    end
  end

  // Check helper
  task automatic check(input logic condition, input string message);
    checks = checks + 1;
    if (!condition) begin
      errors = errors + 1;
      $display("FAIL at %0t ns: %s", $realtime, message);
    end
  endtask

  // Send up to four bytes of a frame, then one idle cycle
  integer sent_edge [0:3];

  task automatic send_frame(input logic [7:0] b0, input logic [7:0] b1, input logic [7:0] b2,
                            input logic [7:0] b3, input integer length);
    logic [7:0] bytes [0:3];
    bytes[0] = b0;
    bytes[1] = b1;
    bytes[2] = b2;
    bytes[3] = b3;
    for (integer i = 0; i < length; i++) begin
      @(posedge ring_clk);
      #1;
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[i];
      sent_edge[i]  = ring_cycle;
    end
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
  endtask

  // Wait for a four-byte answer starting at output index first
  task automatic wait_answer(input integer first, input integer limit, output logic [31:0] answer,
                             output logic received);
    integer waited;
    waited = 0;
    while (out_count < first + 4 && waited < limit) begin
      @(posedge ring_clk);
      waited = waited + 1;
    end
    received = out_count >= first + 4;
    if (received) begin
      answer = {out_byte[first], out_byte[first + 1], out_byte[first + 2], out_byte[first + 3]};
    end else begin
      answer = 32'hxxxxxxxx;
    end
  endtask

  task automatic ring_access(input logic write, input logic [4:0] address, input logic [7:0] data,
                             output logic [7:0] value, output logic [7:0] status);
    integer     first;
    logic [31:0] answer;
    logic        received;
    first = out_count;
    send_frame(8'h00, {write, 2'b00, address}, data, 8'h00, 4);
    wait_answer(first, 100, answer, received);
    check(received, "no answer to a served frame");
    check(answer[31:24] == 8'h80, "answer byte 0 is not 0x80");
    check(answer[23:16] == {write, 2'b00, address}, "answer byte 1 differs from the request");
    value  = answer[15:8];
    status = answer[7:0];
  endtask

  task automatic expect_read(input logic [4:0] address, input logic [7:0] expected_value,
                             input logic [7:0] expected_status);
    logic [7:0] value;
    logic [7:0] status;
    ring_access(1'b0, address, 8'h00, value, status);
    check(status == expected_status, $sformatf("read 0x%02h status 0x%02h, expected 0x%02h", address, status, expected_status));
    check(value == expected_value, $sformatf("read 0x%02h value 0x%02h, expected 0x%02h", address, value, expected_value));
  endtask

  task automatic expect_write(input logic [4:0] address, input logic [7:0] data, input logic [7:0] expected_status);
    logic [7:0] value;
    logic [7:0] status;
    ring_access(1'b1, address, data, value, status);
    check(status == expected_status, $sformatf("write 0x%02h status 0x%02h, expected 0x%02h", address, status, expected_status));
    check(value == data, "write answer does not echo the data");
  endtask

  task automatic ring_idle(input integer cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic grant_all(input logic [63:0] value);
    @(posedge core_clk);
    #0.5;
    grant_valid       = 1'b1;
    grant_permissions = value;
    @(posedge core_clk);
    #0.5;
    grant_valid       = 1'b0;
  endtask

  function automatic logic any_enable();
    return |{dom_invasive_en, dom_noninvasive_en, dom_secure_en, dom_trace_en, dom_cti_gate};
  endfunction

  // Register map
  task automatic test_registers();
    $display("registers: reset values, read-only and missing registers");
    expect_read(5'h00, 8'h04, 8'h00);
    expect_read(5'h01, 8'h00, 8'h00);
    expect_read(5'h02, 8'h35, 8'h00);
    expect_read(5'h03, 8'h30, 8'h00);
    expect_read(5'h04, 8'h00, 8'h00);
    expect_read(5'h05, 8'h06, 8'h00);
    expect_read(5'h07, 8'h00, 8'h00);
    expect_read(5'h06, 8'hc9, 8'h00);
    expect_read(5'h07, 8'h24, 8'h00);
    expect_read(5'h10, 8'h00, 8'h02);
    expect_read(5'h1f, 8'h00, 8'h02);
    expect_write(5'h00, 8'h11, 8'h02);
    expect_write(5'h02, 8'h11, 8'h02);
    expect_write(5'h0a, 8'h11, 8'h02);
    expect_write(5'h13, 8'h11, 8'h02);
    expect_write(5'h03, 8'h10, 8'h00);
    expect_read(5'h03, 8'h10, 8'h00);
    expect_write(5'h03, 8'h30, 8'h00);

    $display("registers: grants");
    grant_all(64'h0f1e2d3c4b5a6978);
    for (integer d = 0; d < 8; d++) begin
      expect_read(5'h08 + 5'(d), 8'(64'h0f1e2d3c4b5a6978 >> (8 * d)), 8'h00);
    end

    $display("registers: FAIL_COUNT saturates, a write wins over an increment");
    for (integer i = 0; i < 260; i++) begin
      @(posedge core_clk);
      #0.5;
      fail_increment = 1'b1;
      @(posedge core_clk);
      #0.5;
      fail_increment = 1'b0;
    end
    expect_read(5'h04, 8'hff, 8'h00);
    expect_write(5'h04, 8'h00, 8'h00);
    for (integer i = 0; i < 3; i++) begin
      @(posedge core_clk);
      #0.5;
      fail_increment = 1'b1;
      @(posedge core_clk);
      #0.5;
      fail_increment = 1'b0;
    end
    expect_read(5'h04, 8'h03, 8'h00);
    fork
      expect_write(5'h04, 8'h77, 8'h00);
      begin
        @(posedge u_regs.perform);
        fail_increment = 1'b1;
        @(posedge core_clk);
        #0.5;
        fail_increment = 1'b0;
      end
    join
    expect_read(5'h04, 8'h00, 8'h00);
  endtask

  // Forwarding and frame rules
  task automatic test_frames();
    integer     first;
    logic [31:0] answer;
    logic        received;

    $display("frames: forwarding with hop decrement, two cycles of latency");
    first = out_count;
    send_frame(8'h03, 8'h81, 8'h5a, 8'h00, 4);
    ring_idle(4);
    check(out_count == first + 4, "forwarded frame length");
    check(out_byte[first] == 8'h02, "hop count not decremented");
    check(out_byte[first + 1] == 8'h81 && out_byte[first + 2] == 8'h5a && out_byte[first + 3] == 8'h00,
          "forwarded bytes changed");
    for (integer i = 0; i < 4; i++) begin
      check(out_edge[first + i] == sent_edge[i] + 2, "forwarded byte not two cycles later");
    end

    first = out_count;
    send_frame(8'h85, 8'h01, 8'h02, 8'h03, 4);
    ring_idle(4);
    check(out_count == first + 4 && out_byte[first] == 8'h85, "answered frame not forwarded unchanged");

    first = out_count;
    send_frame(8'h7f, 8'h01, 8'h02, 8'h03, 4);
    ring_idle(4);
    check(out_count == first + 4 && out_byte[first] == 8'h7e, "hop 127 not decremented");

    $display("frames: a served frame that ends early is forwarded as received");
    for (integer length = 1; length < 4; length++) begin
      first = out_count;
      send_frame(8'h00, 8'h83, 8'h55, 8'h00, length);
      ring_idle(8);
      check(out_count == first + length, $sformatf("short frame of %0d bytes not forwarded whole", length));
      check(out_byte[first] == 8'h00, "short frame byte 0 changed");
      if (length > 1) begin
        check(out_byte[first + 1] == 8'h83, "short frame byte 1 changed");
      end
      if (length > 2) begin
        check(out_byte[first + 2] == 8'h55, "short frame byte 2 changed");
      end
    end
    expect_read(5'h03, 8'h30, 8'h00);

    $display("frames: bytes are dropped while the node holds a frame");
    first = out_count;
    send_frame(8'h00, 8'h04, 8'h00, 8'h00, 4);
    send_frame(8'h02, 8'h04, 8'h00, 8'h00, 4);
    wait_answer(first, 100, answer, received);
    ring_idle(20);
    check(received && answer == 32'h80040000, "served frame answer while others arrive");
    check(out_count == first + 4, "bytes arriving while holding were not dropped");

    $display("frames: first frame after a long idle");
    ring_idle(500);
    expect_read(5'h00, 8'h04, 8'h00);
  endtask

  // Ring lock timing
  task automatic test_lock();
    integer     first;
    integer     locks_before;
    integer     data_edge;
    realtime    data_time;
    realtime    worst;
    logic [31:0] answer;
    logic        received;

    worst = 0.0;

    $display("lock: CONTROL.LOCK over the ring, enables low by the third ring edge");
    for (integer trial = 0; trial < 40; trial++) begin
      grant_all(64'hffffffffffffffff);
      repeat (3) @(posedge core_clk);
      check(any_enable() && dom_cti_gate == 32'hffffffff, "grant did not reach the enables");
      #(0.37 * trial);
      locks_before = ring_locks;
      first = out_count;
      fork
        send_frame(8'h00, 8'h81, 8'h01, 8'h00, 4);
        begin
          wait (ring_in_valid && ring_in_data == 8'h01);
          @(posedge ring_clk);
          data_time = $realtime;
        end
      join
      data_edge = sent_edge[2];
      ring_idle(2);
      if (enables_fell - data_time > worst) begin
        worst = enables_fell - data_time;
      end
      check(!enabled_at_edge[(data_edge + 3) % 65536],
            $sformatf("enables still high at the third ring edge after the data byte, trial %0d", trial));
      wait_answer(first, 100, answer, received);
      check(received && answer == 32'h80810100, "lock write answer");
      check(ring_locks == locks_before + 1, "ring lock pulse not given exactly once");
      check(permissions == 64'h0, "permission registers not cleared");
    end
    $display("lock:   40 trials, enables low at most %0.1f ns after the data byte edge (limit 60.0 ns)", worst);

    $display("lock: a lock frame that ends early, and CONTROL written with zero, do not lock");
    grant_all(64'h00000000000000ff);
    locks_before = ring_locks;
    send_frame(8'h00, 8'h81, 8'h01, 8'h00, 3);
    ring_idle(10);
    expect_write(5'h01, 8'h00, 8'h00);
    ring_idle(10);
    check(permissions == 64'hff && ring_locks == locks_before, "lock without a complete CONTROL.LOCK write");
    grant_all(64'h0);
  endtask

  task automatic reset_check(input integer kind, input real delay, input logic [7:0] old_value,
                             input logic [7:0] new_value);
    logic [7:0] value;
    logic [7:0] status;
    ring_access(1'b0, 5'h03, 8'h00, value, status);
    check(status == 8'h00, "read after the reset trial");
    if (kind == 1) begin
      check(value == old_value || value == new_value, $sformatf("MOD_LEN corrupted to 0x%02h (delay %0.1f)", value, delay));
      check(value == old_value || performed > 0, "value changed without an access");
      check(permissions == 64'h81, "ring reset alone changed the grants");
    end else begin
      check(value == 8'h30, $sformatf("MOD_LEN 0x%02h after a core reset, expected the reset value (delay %0.1f)", value, delay));
      check(permissions == 64'h0, "core reset did not clear the grants");
    end
  endtask

  integer outcome_performed;
  integer outcome_answered;
  integer outcome_in_reset;

  task automatic test_resets();
    for (integer kind = 0; kind < 3; kind++) begin
      case (kind)
        0: $display("resets: core reset alone during a MOD_LEN write, swept over the crossing");
        1: $display("resets: ring reset alone during a MOD_LEN write, swept over the crossing");
        default: $display("resets: both resets during a MOD_LEN write, swept over the crossing");
      endcase
      outcome_performed = 0;
      outcome_answered  = 0;
      outcome_in_reset  = 0;
      for (real delay = 0.0; delay < 360.0; delay = delay + 2.9) begin
        reset_trial(kind, delay);
      end
      $display("resets:   125 trials, %0d performed, %0d answered, %0d answered with status 0x01",
               outcome_performed, outcome_answered, outcome_in_reset);
    end
  endtask

  // Reset one or both sides while a MOD_LEN write crosses
  task automatic reset_trial(input integer kind, input real delay);
    integer     first;
    integer     performed_before;
    integer     performed_at_release;
    integer     release_edge;
    logic [31:0] answer;
    logic        received;

    expect_write(5'h03, 8'h5a, 8'h00);
    grant_all(64'h81);
    ring_idle(2);
    performed_before = performed;
    performed_other = 0;
    first = out_count;
    performed_at_release = -1;
    fork
      send_frame(8'h00, 8'h83, 8'ha5, 8'h00, 4);
      begin
        #(delay);
        if (kind != 1) begin
          core_rst_n = 1'b0;
        end
        if (kind != 0) begin
          ring_rst_n = 1'b0;
        end
        #60;
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        performed_at_release = performed;
        release_edge = ring_cycle;
      end
    join
    wait_answer(first, 40, answer, received);
    ring_idle(6);
    outcome_performed = outcome_performed + (performed - performed_before);
    outcome_answered  = outcome_answered + (received ? 1 : 0);
    outcome_in_reset  = outcome_in_reset + ((received && answer[7:0] == 8'h01) ? 1 : 0);

    check(performed - performed_before <= 1, $sformatf("access performed twice (kind %0d, delay %0.1f)", kind, delay));
    check(performed_other == 0, "access to another register invented");
    if (kind == 0) begin
      check(received, $sformatf("no answer after a core reset alone (delay %0.1f)", delay));
      if (received) begin
        check(answer[31:8] == 24'h8083a5, "answer bytes after a core reset");
        check(answer[7:0] == 8'h00 || answer[7:0] == 8'h01, "answer status after a core reset");
      end
    end
    if (kind != 1 && performed_at_release >= 0) begin
      check(performed == performed_at_release, $sformatf("access performed after the core reset ended (delay %0.1f)", delay));
    end
    if (kind == 1 && received) begin
      check(answer == 32'h8083a500, "answer after a ring reset alone");
    end
    reset_check(kind, delay, 8'h5a, 8'ha5);
  endtask

  // First frame right after each reset ends
  task automatic test_first_after_reset();
    logic [7:0] value;
    logic [7:0] status;
    integer     first;
    logic [31:0] answer;
    logic        received;

    $display("resets: a frame from the third ring edge after ring_rst_n rises");
    ring_rst_n = 1'b0;
    #60;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    // Drive after the second edge, so byte 0 is taken at the third
    @(posedge ring_clk);
    first = out_count;
    send_frame(8'h00, 8'h00, 8'h00, 8'h00, 4);
    wait_answer(first, 100, answer, received);
    check(received && answer == 32'h80000400, "first frame after a ring reset");

    $display("resets: a frame in the first cycle after core_rst_n rises");
    core_rst_n = 1'b0;
    #60;
    core_rst_n = 1'b1;
    first = out_count;
    send_frame(8'h00, 8'h83, 8'h22, 8'h00, 4);
    wait_answer(first, 100, answer, received);
    check(received && answer[31:8] == 24'h808322, "frame after a core reset");
    check(received && (answer[7:0] == 8'h00 || answer[7:0] == 8'h01), "status of a frame after a core reset");
    ring_idle(5);
    if (answer[7:0] == 8'h00) begin
      expect_read(5'h03, 8'h22, 8'h00);
    end else begin
      expect_read(5'h03, 8'h30, 8'h00);
    end

    $display("resets: a frame while the core is in reset gets status 0x01 at once");
    core_rst_n = 1'b0;
    ring_idle(4);
    first = out_count;
    send_frame(8'h00, 8'h83, 8'h44, 8'h00, 4);
    wait_answer(first, 12, answer, received);
    check(received && answer == 32'h80834401, "core-in-reset answer");
    check(out_edge[first] <= sent_edge[3] + 3, "core-in-reset answer not at once");
    core_rst_n = 1'b1;
    ring_idle(10);
    expect_read(5'h03, 8'h30, 8'h00);
  endtask

  // Watchdog
  initial begin
    #20ms;
    $display("FAIL: watchdog");
    $finish;
  end

  initial begin
    $display("ring_tb: start");
    #100;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_idle(6);
    test_registers();
    test_frames();
    test_lock();
    test_first_after_reset();
    test_resets();
    if (errors == 0) begin
      $display("ring_tb: PASS (%0d checks)", checks);
    end else begin
      $display("ring_tb: FAIL (%0d of %0d checks failed)", errors, checks);
    end
    $finish;
  end

endmodule
