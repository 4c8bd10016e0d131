// Top-level smoke test
`timescale 1ns/1ps

module dau_top_smoke;

  localparam real CORE_PERIOD = 7.3;
  localparam real RING_PERIOD = 20.0;

  // ports
  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;
  logic [31:0]  mbox_req_data = '0;
  logic         mbox_req_valid = 1'b0;
  logic         mbox_req_ready;
  logic [31:0]  mbox_rsp_data;
  logic         mbox_rsp_valid;
  logic         mbox_rsp_ready = 1'b0;
  logic         dapb_psel = 1'b0;
  logic         dapb_penable = 1'b0;
  logic         dapb_pwrite = 1'b0;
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
  logic         tapb_pready = 1'b1;
  logic         tapb_pslverr = 1'b0;
  logic [7:0]   dom_invasive_en;
  logic [7:0]   dom_noninvasive_en;
  logic [7:0]   dom_secure_en;
  logic [7:0]   dom_trace_en;
  logic [31:0]  dom_cti_gate;
  logic [31:0]  trng_data = '0;
  logic         trng_valid = 1'b0;
  logic         trng_ready;
  logic [255:0] fuse_key_digest = '0;
  logic [63:0]  fuse_device_id = '0;
  logic         fuse_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;

  dau_top dut (.*);

  // vectors
  logic [31:0] key_words [0:1023];
  logic [31:0] trng_words [0:511];
  int          trng_index;
  logic        trng_taken;
  int          modulus_words;
  int          blob_base;
  int          passed;
  int          failed;
  longint      cycle;
  logic [31:0] response [0:15];
  int          response_length;
  longint      payload_done_cycle;
  logic        payload_done;
  longint      response_latency;
  int          target_transfers;
  logic [31:0] target_paddr;
  logic [31:0] target_pwdata;
  logic        target_pwrite;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // TRNG source, restarted by every core reset
  always @(negedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      trng_index = 0;
      trng_taken = 1'b0;
      trng_valid = 1'b0;
    end else begin
      if (trng_taken) begin
        trng_index = trng_index + 1;
      end
      trng_data  = trng_words[trng_index];
      trng_valid = 1'b1;
      trng_taken = trng_ready;
    end
  end

  // Checks
  task automatic check(input string what, input logic [63:0] seen, input logic [63:0] expected);
    if (seen === expected) begin
      passed++;
      $display("  pass  %s: %h", what, seen);
    end else begin
      failed++;
      $display("  FAIL  %s: %h, expected %h", what, seen, expected);
    end
  endtask

  // Offsets in the key file
  function automatic int challenge_base(input int k);
    return 13 + k * (14 + 2 * modulus_words);
  endfunction

  function automatic logic [63:0] challenge_permissions(input int k);
    return {key_words[challenge_base(k)], key_words[challenge_base(k) + 1]};
  endfunction

  // Mailbox, driven and sampled on the falling edge
  task automatic send_word(input logic [31:0] word);
    mbox_req_data  = word;
    mbox_req_valid = 1'b1;
    while (!mbox_req_ready) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    mbox_req_valid = 1'b0;
  endtask

  task automatic receive_response();
    int expected_words;
    mbox_rsp_ready  = 1'b1;
    response_length = 0;
    expected_words  = 1;
    while (response_length < expected_words) begin
      if (mbox_rsp_valid) begin
        response[response_length] = mbox_rsp_data;
        if (response_length == 0) begin
          expected_words = 1 + int'(mbox_rsp_data[15:0]);
        end
        response_length++;
      end
      @(negedge core_clk);
    end
    mbox_rsp_ready = 1'b0;
  endtask

  // Send a message and time it from the header to the response header
  task automatic message(input string name, input logic [31:0] header, input int first, input int count);
    longint start;
    longint finish;
    longint last;
    @(negedge core_clk);
    send_word(header);
    start = cycle;
    for (int i = 0; i < count; i++) begin
      send_word(key_words[first + i]);
    end
    last = cycle;
    payload_done_cycle = cycle;
    payload_done = 1'b1;
    mbox_rsp_ready = 1'b1;
    while (!mbox_rsp_valid) begin
      @(negedge core_clk);
    end
    finish = cycle;
    response_latency = finish - last;
    receive_response();
    $display("  %s: %0d cycles from header to response, %0d after the last payload word", name, finish - start, finish - last);
  endtask

  // Register ring, one frame in flight
  task automatic ring_access(input logic write, input logic [4:0] address, input logic [7:0] data,
                             output logic [7:0] value, output logic [7:0] status);
    logic [7:0] frame [0:3];
    logic [7:0] answer [0:3];
    int         count;
    frame[0] = 8'h00;
    frame[1] = {write, 2'b00, address};
    frame[2] = data;
    frame[3] = 8'h00;
    @(negedge ring_clk);
    for (int i = 0; i < 4; i++) begin
      ring_in_data  = frame[i];
      ring_in_valid = 1'b1;
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    count = 0;
    while (count < 4) begin
      @(negedge ring_clk);
      if (ring_out_valid) begin
        answer[count] = ring_out_data;
        count++;
      end
    end
    value  = answer[2];
    status = answer[3];
  endtask

  // APB target: answers at once unless a test holds tapb_pready low
  always @(posedge core_clk) begin
    if (tapb_psel && tapb_penable && tapb_pready) begin
      target_transfers <= target_transfers + 1;
      target_paddr     <= tapb_paddr;
      target_pwdata    <= tapb_pwdata;
      target_pwrite    <= tapb_pwrite;
    end
  end

  function automatic logic [63:0] enables();
    logic [63:0] value;
    for (int d = 0; d < 8; d++) begin
      value[8 * d]         = dom_invasive_en[d];
      value[8 * d + 1]     = dom_noninvasive_en[d];
      value[8 * d + 2]     = dom_secure_en[d];
      value[8 * d + 3]     = dom_trace_en[d];
      value[8 * d + 4 +: 4] = dom_cti_gate[4 * d +: 4];
    end
    return value;
  endfunction

  // Debugger access that the target holds across a change of grant
  // The target keeps tapb_pready low until the enables show the new grant,
  // then 300 more cycles, and answers PSLVERR = 0 and PRDATA = 0xc35278cd.
  // held reports that the access was on tapb_* with its own fields when the
  // grant changed.
  task automatic apb_held(input logic write, input logic [31:0] address, input logic [31:0] data,
                          input logic [63:0] grant, output logic [31:0] rdata, output logic slverr,
                          output logic held);
    int waited;
    tapb_pready = 1'b0;
    @(negedge core_clk);
    dapb_psel    = 1'b1;
    dapb_penable = 1'b0;
    dapb_pwrite  = write;
    dapb_paddr   = address;
    dapb_pwdata  = data;
    dapb_pstrb   = 4'hf;
    dapb_pprot   = 3'b010;
    @(negedge core_clk);
    dapb_penable = 1'b1;
    waited = 0;
    while (!(tapb_psel && tapb_penable) && waited < 10) begin
      @(negedge core_clk);
      waited++;
    end
    held = tapb_psel && tapb_penable && tapb_paddr == address && tapb_pwrite == write &&
           tapb_pprot == 3'b010 && (!write || tapb_pwdata == data) && enables() != grant;
    waited = 0;
    while (enables() != grant && waited < 10000) begin
      @(negedge core_clk);
      waited++;
    end
    held = held && enables() == grant && tapb_psel && tapb_penable;
    repeat (300) @(negedge core_clk);
    tapb_prdata  = 32'hc352_78cd;
    tapb_pslverr = 1'b0;
    tapb_pready  = 1'b1;
    @(negedge core_clk);
    waited = 0;
    while (!dapb_pready && waited < 10) begin
      @(negedge core_clk);
      waited++;
    end
    rdata  = dapb_prdata;
    slverr = dapb_pslverr | ~dapb_pready;
    @(negedge core_clk);
    dapb_psel    = 1'b0;
    dapb_penable = 1'b0;
    tapb_prdata  = '0;
  endtask

  // A session whose SIGNATURE grants challenge k's permissions while a
  // debugger access forwarded under the previous grant waits on tapb_*
  // The access starts about 100 cycles before the verification ends, timed
  // by the previous SIGNATURE's latency at the same modulus length.
  task automatic session_held(input int k, input logic write, input logic [31:0] address,
                              input logic [31:0] data);
    logic [31:0] rdata;
    logic        slverr;
    logic        held;
    int          transfers_before;
    longint      latency;
    latency = response_latency;
    message("GET_CHALLENGE", 32'h0100_0002, challenge_base(k), 2);
    check("challenge header", 64'(response[0]), 64'h0100_000c);
    message("LOAD_KEY", {16'h0200, 16'(2 + 4 * modulus_words)}, blob_base, 2 + 4 * modulus_words);
    check("key header", 64'(response[0]), 64'h0200_0000);
    transfers_before = target_transfers;
    payload_done = 1'b0;
    fork
      message("SIGNATURE", {16'h0300, 16'(2 * modulus_words)}, challenge_base(k) + 14, 2 * modulus_words);
      begin
        wait (payload_done);
        while (cycle < payload_done_cycle + latency - 100) begin
          @(negedge core_clk);
        end
        apb_held(write, address, data, challenge_permissions(k), rdata, slverr, held);
      end
    join
    check("signature header", 64'(response[0]), 64'h0300_0000);
    check("enables after grant", enables(), challenge_permissions(k));
    check("access on tapb_* across the grant", 64'(held), 64'd1);
    check("target completed the access once", 64'(target_transfers - transfers_before), 64'd1);
    check("target's PSLVERR to the debugger", 64'(slverr), 64'd0);
    if (write) begin
      check("write performed by the target", {31'd0, target_pwrite, target_pwdata}, {31'd1, data});
    end else begin
      check("target's PRDATA to the debugger", 64'(rdata), 64'hc352_78cd);
    end
  endtask

  // Watchdog
  initial begin
    #50ms;
    $display("FAIL watchdog");
    $finish;
  end

  initial begin
    string      key_file;
    logic [7:0] value;
    logic [7:0] status;
    logic [7:0] low;
    int         base;
    int         edges;
    int         file;
    int         key_count;
    int         other_words;
    logic       readable;
    string      inputs [2];

    passed = 0;
    failed = 0;
    cycle  = 0;
    target_transfers = 0;
    payload_done = 1'b0;
    response_latency = 0;

    // Load the vectors
    if (!$value$plusargs("key=%s", key_file)) begin
      key_file = "tests/cases/key1024.hex";
    end
    inputs[0] = key_file;
    inputs[1] = "tests/cases/trng.hex";
    readable = 1'b1;
    foreach (inputs[i]) begin
      file = $fopen(inputs[i], "r");
      if (file == 0) begin
        $display("FAIL cannot read %s", inputs[i]);
        readable = 1'b0;
      end else begin
        $fclose(file);
      end
    end
    if (readable) begin
      $readmemh(key_file, key_words);
      $readmemh("tests/cases/trng.hex", trng_words);
    end
    modulus_words = int'(key_words[1]);
    blob_base     = challenge_base(int'(key_words[12]));
    if (!readable || modulus_words < 16 || modulus_words > 48 || key_words[0] != 32'(64 * modulus_words)) begin
      $display("FAIL no key in %s", key_file);
      $finish;
    end
    $display("smoke: %s, %0d bits", key_file, key_words[0]);

    fuse_key_digest = {key_words[2], key_words[3], key_words[4], key_words[5],
                       key_words[6], key_words[7], key_words[8], key_words[9]};
    fuse_device_id  = {key_words[10], key_words[11]};
    fuse_valid      = 1'b1;

    // Reset both domains
    // The synchronizers run first, so that the reset reaches the flops on
    // gated clocks as a falling edge.
    #50ns;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #100ns;
    check("ready and valid in reset", {mbox_req_ready, mbox_rsp_valid}, 64'd0);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    check("enables after reset", enables(), 64'd0);

    // Set the modulus length
    $display("ring: MOD_LEN = %0d", modulus_words);
    ring_access(1'b1, 5'h03, 8'(modulus_words), value, status);
    check("MOD_LEN write status", 64'(status), 64'h00);
    ring_access(1'b0, 5'h00, 8'h00, value, status);
    check("CAPABILITY", 64'(value), 64'd3);

    // Session with challenge 0
    base = challenge_base(0);
    $display("session 0: P = %h", challenge_permissions(0));
    message("GET_CHALLENGE", 32'h0100_0002, base, 2);
    check("challenge header", 64'(response[0]), 64'h0100_000c);
    for (int i = 0; i < 12; i++) begin
      check($sformatf("challenge word %0d", i), 64'(response[1 + i]), 64'(key_words[base + 2 + i]));
    end

    message("LOAD_KEY", {16'h0200, 16'(2 + 4 * modulus_words)}, blob_base, 2 + 4 * modulus_words);
    check("key header", 64'(response[0]), 64'h0200_0000);

    message("SIGNATURE", {16'h0300, 16'(2 * modulus_words)}, base + 14, 2 * modulus_words);
    check("signature header", 64'(response[0]), 64'h0300_0000);
    check("enables after grant", enables(), challenge_permissions(0));

    ring_access(1'b0, 5'h06, 8'h00, low, status);
    ring_access(1'b0, 5'h07, 8'h00, value, status);
    $display("  MUL_CYCLES of the last multiply: %0d", {value, low});
    ring_access(1'b0, 5'h05, 8'h00, value, status);
    check("LAST_STATUS", 64'(value), 64'h00);

    // Session with challenge 1, answered with the signature of challenge 0
    base = challenge_base(1);
    $display("session 1: P = %h, wrong signature", challenge_permissions(1));
    message("GET_CHALLENGE", 32'h0100_0002, base, 2);
    check("challenge header", 64'(response[0]), 64'h0100_000c);
    check("nonce word 0", 64'(response[1]), 64'(key_words[base + 2]));
    message("LOAD_KEY", {16'h0200, 16'(2 + 4 * modulus_words)}, blob_base, 2 + 4 * modulus_words);
    check("key header", 64'(response[0]), 64'h0200_0000);
    message("SIGNATURE", {16'h0300, 16'(2 * modulus_words)}, challenge_base(0) + 14, 2 * modulus_words);
    check("signature header", 64'(response[0]), 64'h0306_0000);
    check("enables kept", enables(), challenge_permissions(0));
    ring_access(1'b0, 5'h04, 8'h00, value, status);
    check("FAIL_COUNT", 64'(value), 64'd1);

    // Lock message, enables low by the third edge after the header
    $display("lock message");
    @(negedge core_clk);
    mbox_req_data  = 32'h0400_0000;
    mbox_req_valid = 1'b1;
    while (!mbox_req_ready) begin
      @(negedge core_clk);
    end
    edges = 0;
    @(negedge core_clk);
    mbox_req_valid = 1'b0;
    while (enables() != 64'd0 && edges < 10) begin
      @(negedge core_clk);
      edges++;
    end
    $display("  enables low %0d edges after the edge that accepts the header", edges);
    check("lock within 3 edges", 64'(edges <= 3), 64'd1);
    receive_response();
    check("lock header", 64'(response[0]), 64'h0400_0000);

    // Ring lock in the middle of a verification
    base = challenge_base(2);
    $display("session 2: P = %h, ring lock during the verification", challenge_permissions(2));
    message("GET_CHALLENGE", 32'h0100_0002, base, 2);
    check("challenge header", 64'(response[0]), 64'h0100_000c);
    message("LOAD_KEY", {16'h0200, 16'(2 + 4 * modulus_words)}, blob_base, 2 + 4 * modulus_words);
    check("key header", 64'(response[0]), 64'h0200_0000);
    fork
      message("SIGNATURE", {16'h0300, 16'(2 * modulus_words)}, base + 14, 2 * modulus_words);
      begin
        #5us;
        ring_access(1'b1, 5'h01, 8'h01, value, status);
        $display("  CONTROL.LOCK written at %0t", $time);
      end
    join
    check("locked header", 64'(response[0]), 64'h0307_0000);
    check("enables after ring lock", enables(), 64'd0);

    // Session after the abort
    base = challenge_base(3);
    $display("session 3: P = %h", challenge_permissions(3));
    message("GET_CHALLENGE", 32'h0100_0002, base, 2);
    check("challenge header", 64'(response[0]), 64'h0100_000c);
    message("LOAD_KEY", {16'h0200, 16'(2 + 4 * modulus_words)}, blob_base, 2 + 4 * modulus_words);
    check("key header", 64'(response[0]), 64'h0200_0000);
    message("SIGNATURE", {16'h0300, 16'(2 * modulus_words)}, base + 14, 2 * modulus_words);
    check("signature header", 64'(response[0]), 64'h0300_0000);
    check("enables after grant", enables(), challenge_permissions(3));
    ring_access(1'b0, 5'h04, 8'h00, value, status);
    check("FAIL_COUNT", 64'(value), 64'd1);

    // Signature out of sequence
    message("SIGNATURE", {16'h0300, 16'(2 * modulus_words)}, challenge_base(0) + 14, 2 * modulus_words);
    check("sequence header", 64'(response[0]), 64'h0302_0000);

    // Error paths
    $display("errors");
    base = challenge_base(0);
    key_count = 2 + 4 * modulus_words;
    message("GET_CHALLENGE", 32'h0100_0003, base, 3);
    check("challenge with COUNT 3", 64'(response[0]), 64'h0101_0000);
    message("LOAD_KEY", {16'h0200, 16'(key_count)}, blob_base, key_count);
    check("key without challenge", 64'(response[0]), 64'h0202_0000);

    message("GET_CHALLENGE", 32'h0100_0002, base, 2);
    message("unknown opcode", 32'h7f00_0005, base, 5);
    check("unknown opcode", 64'(response[0]), 64'h7f01_0000);
    message("LOAD_KEY", {16'h0200, 16'(key_count)}, blob_base, key_count);
    check("key after unknown opcode", 64'(response[0]), 64'h0200_0000);
    other_words = modulus_words == 48 ? 47 : modulus_words + 1;
    ring_access(1'b1, 5'h03, 8'(other_words), value, status);
    message("SIGNATURE", {16'h0300, 16'(2 * other_words)}, base + 14, 2 * other_words);
    check("signature for a later MOD_LEN", 64'(response[0]), 64'h0301_0000);

    message("GET_CHALLENGE", 32'h0100_0002, base, 2);
    message("LOAD_KEY", {16'h0200, 16'(key_count)}, blob_base, key_count);
    check("key with COUNT for another MOD_LEN", 64'(response[0]), 64'h0201_0000);
    ring_access(1'b1, 5'h03, 8'd8, value, status);
    message("GET_CHALLENGE", 32'h0100_0002, base, 2);
    message("LOAD_KEY", {16'h0200, 16'(key_count)}, blob_base, key_count);
    check("key with MOD_LEN out of range", 64'(response[0]), 64'h0204_0000);
    ring_access(1'b1, 5'h03, 8'(modulus_words), value, status);

    message("GET_CHALLENGE", 32'h0100_0002, base, 2);
    ring_access(1'b1, 5'h01, 8'h01, value, status);
    ring_access(1'b0, 5'h02, 8'h00, value, status);
    check("session closed by an idle ring lock", 64'(value[1]), 64'd0);
    message("LOAD_KEY", {16'h0200, 16'(key_count)}, blob_base, key_count);
    check("key after an idle ring lock", 64'(response[0]), 64'h0202_0000);

    fuse_valid = 1'b0;
    message("GET_CHALLENGE", 32'h0100_0002, base, 2);
    message("LOAD_KEY", {16'h0200, 16'(key_count)}, blob_base, key_count);
    check("key with fuse_valid low", 64'(response[0]), 64'h0203_0000);
    fuse_valid = 1'b1;

    message("GET_CHALLENGE", 32'h0100_0002, base, 2);
    message("LOAD_KEY", {16'h0200, 16'(key_count)}, blob_base, key_count);
    message("SIGNATURE", {16'h0300, 16'(2 * modulus_words)}, blob_base + 2, 2 * modulus_words);
    check("signature equal to N", 64'(response[0]), 64'h0305_0000);
    ring_access(1'b0, 5'h04, 8'h00, value, status);
    check("FAIL_COUNT", 64'(value), 64'd3);
    ring_access(1'b0, 5'h02, 8'h00, value, status);
    check("STATUS", 64'(value), 64'h30);

    // A SIGNATURE that narrows the grant, with no lock, while a forwarded
    // read (domain 2, P0 to P1) and then a forwarded write (domain 0, P1 to
    // P2) wait on tapb_*: the target's answer reaches the debugger
    $display("grant narrowed during forwarded accesses");
    #50ns;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #100ns;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    ring_access(1'b1, 5'h03, 8'(modulus_words), value, status);
    check("MOD_LEN write status", 64'(status), 64'h00);
    base = challenge_base(0);
    message("GET_CHALLENGE", 32'h0100_0002, base, 2);
    check("challenge header", 64'(response[0]), 64'h0100_000c);
    message("LOAD_KEY", {16'h0200, 16'(2 + 4 * modulus_words)}, blob_base, 2 + 4 * modulus_words);
    check("key header", 64'(response[0]), 64'h0200_0000);
    message("SIGNATURE", {16'h0300, 16'(2 * modulus_words)}, base + 14, 2 * modulus_words);
    check("signature header", 64'(response[0]), 64'h0300_0000);
    check("enables after grant", enables(), challenge_permissions(0));
    session_held(1, 1'b0, 32'ha384_4bf0, 32'h0);
    session_held(2, 1'b1, 32'h5a5a_1234, 32'h6b0e_91d4);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
