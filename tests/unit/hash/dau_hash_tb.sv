// Hash unit testbench
`timescale 1ns/1ps

module dau_hash_tb;

  localparam int TRNG_WORDS = 52;
  localparam int NONCES = 5;
  localparam int BLOBS = 13;
  localparam int BLOB_TOTAL = 558;
  localparam int CHALLENGES = 2;
  localparam int WATCHDOG_CYCLES = 200000;

  localparam logic [1:0] OP_NONCE = 2'd0;
  localparam logic [1:0] OP_BLOB = 2'd1;
  localparam logic [1:0] OP_CHALLENGE = 2'd2;

  // Clock, reset and the root clock gate
  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic gate_enable;
  logic unit_clk;

  always #3.65 core_clk = ~core_clk;

  logic         trng_valid = 1'b0;
  logic [31:0]  trng_data = 32'd0;
  logic         trng_ready;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [1:0]   cmd_op = 2'd0;
  logic [63:0]  device_id = 64'd0;
  logic [63:0]  permissions = 64'd0;
  logic [31:0]  blob_data = 32'd0;
  logic         blob_valid = 1'b0;
  logic         blob_last = 1'b0;
  logic         blob_ready;
  logic         done;
  logic [255:0] nonce;
  logic [255:0] digest;
  logic         drbg_ready;
  logic         busy;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= busy;
    end
  end

  dau_icg u_root_icg (
    .clk    (core_clk),
    .enable (gate_enable),
    .test_en(1'b0),
    .gclk   (unit_clk)
  );

  dau_hash dut (
    .clk        (unit_clk),
    .rst_n      (rst_n),
    .test_en    (1'b0),
    .trng_data  (trng_data),
    .trng_valid (trng_valid),
    .trng_ready (trng_ready),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_op     (cmd_op),
    .device_id  (device_id),
    .permissions(permissions),
    .blob_data  (blob_data),
    .blob_valid (blob_valid),
    .blob_last  (blob_last),
    .blob_ready (blob_ready),
    .done       (done),
    .nonce      (nonce),
    .digest     (digest),
    .drbg_ready (drbg_ready),
    .busy       (busy)
  );

  // Vectors
  logic [31:0]  trng_words [TRNG_WORDS];
  logic [255:0] nonce_expected [NONCES];
  logic [31:0]  blob_words [BLOB_TOTAL];
  logic [7:0]   blob_length [BLOBS];
  logic [255:0] blob_expected [BLOBS];
  logic [383:0] challenge_vector [CHALLENGES];

  int failures = 0;
  int checks = 0;
  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    $display("BENCH FAIL watchdog after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

  // A ready output must only be high for an edge that the unit receives
  always @(negedge core_clk) begin
    if (rst_n && (cmd_ready || trng_ready || blob_ready) && !gate_enable) begin
      $display("BENCH FAIL ready high at cycle %0d while the unit clock is gated", cycle);
      failures++;
    end
  end

  // Round gates at two thirds of the rate
  localparam logic [2:0] ENGINE_ROUND = 3'd2;

  logic [3:0] round_enables;
  logic [3:0] round_enables_last = 4'd0;
  logic [3:0] round_enables_before = 4'd0;
  logic       rounds_running;
  logic       rounds_running_last = 1'b0;
  logic       rounds_running_before = 1'b0;
  longint     round_cycles = 0;
  longint     checked_cycles = 0;
  longint     round_openings = 0;

  assign round_enables = {dut.u_sha256.produce, dut.u_sha256.word_full, dut.u_sha256.consume, dut.u_sha256.advance};
  assign rounds_running = (dut.u_sha256.state == ENGINE_ROUND);

  // Stop at the first gate that opens on three cycles in a row. Only cycles
  // with the engine in ROUND on all three edges count, because the a half
  // also advances in the drain cycle after round 63 and the chain shifts on
  // every cycle of loading and finishing.
  always @(posedge unit_clk) begin
    if (rst_n && rounds_running) begin
      round_cycles++;
      round_openings += $countones(round_enables);
      if (rounds_running_last && rounds_running_before) begin
        checked_cycles++;
        if ((round_enables & round_enables_last & round_enables_before) != 4'd0) begin
          $display("BENCH FAIL round gate open on three consecutive cycles at cycle %0d (produce, word_full, consume, advance: %b, %b, %b)",
                   cycle, round_enables_before, round_enables_last, round_enables);
          $finish;
        end
      end
    end
    round_enables_before <= round_enables_last;
    round_enables_last <= round_enables;
    rounds_running_before <= rounds_running_last;
    rounds_running_last <= rst_n && rounds_running;
  end

  // Operands of the V update, read one cycle ahead of each write
  int          operand_checks = 0;
  int          operand_index;
  logic [31:0] operand_v;
  logic [31:0] operand_c;

  always @(negedge core_clk) begin
    if (rst_n && dut.writing && dut.write_add) begin
      operand_index = 13 - int'(dut.write_step);
      operand_v = dut.v_word[operand_index];
      operand_c = dut.c_word[operand_index];
      if (operand_index == 0) begin
        operand_v[31:24] = dut.prefix_byte;
      end
      operand_checks++;
      if ((dut.add_v !== operand_v) || (dut.add_c !== operand_c)) begin
        failures++;
        $display("FAIL update operands at cycle %0d, word %0d: V %h C %h, expected V %h C %h",
                 cycle, operand_index, dut.add_v, dut.add_c, operand_v, operand_c);
      end
    end
  end

  // Report the end of instantiation
  always @(posedge drbg_ready) begin
    $display("drbg_ready at cycle %0d, %0d TRNG words taken", cycle, trng_index);
  end

  // TRNG source with random stalls and one long stall
  int  trng_index = 0;
  bit  trng_pending = 1'b0;
  bit  trng_long_stall = 1'b0;
  int  trng_stall_cycles = 0;

  always @(negedge core_clk) begin
    if (trng_pending) begin
      trng_index++;
    end
    if (trng_long_stall && (trng_index == 5)) begin
      trng_stall_cycles = 400;
      trng_long_stall = 1'b0;
    end
    if (trng_stall_cycles > 0) begin
      trng_stall_cycles--;
      trng_valid = 1'b0;
    end else if (trng_index < TRNG_WORDS) begin
      trng_valid = ($urandom_range(0, 3) != 0);
      trng_data = trng_words[trng_index];
    end else begin
      trng_valid = 1'b0;
    end
    trng_pending = trng_valid && trng_ready;
  end

  // Blob source with optional gaps
  int  blob_first = 0;
  int  blob_index = 0;
  int  blob_count = 0;
  bit  blob_active = 1'b0;
  bit  blob_gaps = 1'b0;
  bit  blob_pending = 1'b0;

  always @(negedge core_clk) begin
    if (blob_pending) begin
      blob_index++;
      if (blob_index == blob_count) begin
        blob_active = 1'b0;
      end
    end
    if (blob_active) begin
      blob_valid = blob_gaps ? ($urandom_range(0, 2) != 0) : 1'b1;
      blob_data = blob_words[blob_first + blob_index];
      blob_last = (blob_index == blob_count - 1);
    end else begin
      blob_valid = 1'b0;
      blob_last = 1'b0;
    end
    blob_pending = blob_valid && blob_ready;
  end

  // Issue one command and wait for done
  task automatic run_command(input logic [1:0] op, output longint cycles);
    longint start;
    @(negedge core_clk);
    cmd_op = op;
    cmd_valid = 1'b1;
    start = cycle;
    while (!cmd_ready) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
    cmd_valid = 1'b0;
    cmd_op = 2'($urandom);
    device_id = {$urandom, $urandom};
    permissions = {$urandom, $urandom};
    while (!done) begin
      @(negedge core_clk);
    end
    cycles = cycle - start;
  endtask

  task automatic check(input string name, input logic [255:0] actual, input logic [255:0] expected, input longint cycles);
    checks++;
    if (actual === expected) begin
      $display("PASS %-14s %6d cycles", name, cycles);
    end else begin
      failures++;
      $display("FAIL %-14s %6d cycles got %h expected %h", name, cycles, actual, expected);
    end
  endtask

  task automatic check_idle(input string name);
    repeat (4) @(negedge core_clk);
    checks++;
    if (busy || gate_enable || trng_ready || blob_ready || done) begin
      failures++;
      $display("FAIL idle after %s: busy %b gate %b", name, busy, gate_enable);
    end
  endtask

  task automatic do_nonce(input int number);
    longint cycles;
    run_command(OP_NONCE, cycles);
    check($sformatf("NONCE %0d", number), nonce, nonce_expected[number - 1], cycles);
    check_idle("NONCE");
  endtask

  int blob_offset [BLOBS];

  task automatic do_blob(input int number, input bit gaps);
    longint cycles;
    blob_first = blob_offset[number];
    blob_count = int'(blob_length[number]);
    blob_index = 0;
    blob_gaps = gaps;
    blob_active = 1'b1;
    run_command(OP_BLOB, cycles);
    if (blob_active || (blob_index != blob_count)) begin
      failures++;
      $display("FAIL BLOB %0d took %0d of %0d words", number, blob_index, blob_count);
    end
    check($sformatf("BLOB %0d x%0d%s", number, blob_count, gaps ? "g" : ""), digest, blob_expected[number], cycles);
    check_idle("BLOB");
  endtask

  task automatic do_challenge(input int number);
    longint cycles;
    @(negedge core_clk);
    device_id = challenge_vector[number][383:320];
    permissions = challenge_vector[number][319:256];
    run_command(OP_CHALLENGE, cycles);
    check($sformatf("CHALLENGE %0d", number + 1), digest, challenge_vector[number][255:0], cycles);
    check_idle("CHALLENGE");
  endtask

  // Sequence
  string vectors;
  logic [255:0] digest_kept;
  logic [255:0] nonce_kept;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/hash";
    end
    $readmemh({vectors, "/trng.hex"}, trng_words);
    $readmemh({vectors, "/nonce.hex"}, nonce_expected);
    $readmemh({vectors, "/blob.hex"}, blob_words);
    $readmemh({vectors, "/blob_length.hex"}, blob_length);
    $readmemh({vectors, "/blob_digest.hex"}, blob_expected);
    $readmemh({vectors, "/challenge.hex"}, challenge_vector);
    blob_offset[0] = 0;
    for (int i = 1; i < BLOBS; i++) begin
      blob_offset[i] = blob_offset[i - 1] + int'(blob_length[i - 1]);
    end
    if ((blob_offset[BLOBS - 1] + int'(blob_length[BLOBS - 1]) != BLOB_TOTAL) || $isunknown(trng_words[TRNG_WORDS - 1])) begin
      $display("BENCH FAIL vectors in %s do not match the bench", vectors);
      $finish;
    end else begin
      $display("vectors from %s", vectors);
    end

    // Reset, then ask for a nonce while the DRBG instantiates with a stalled TRNG
    trng_long_stall = 1'b1;
    #1 rst_n = 1'b0;
    repeat (5) @(negedge core_clk);
    rst_n = 1'b1;
    if (drbg_ready || cmd_ready) begin
      failures++;
      $display("FAIL ready before instantiation");
    end
    do_nonce(1);
    do_nonce(2);
    do_nonce(3);
    do_challenge(0);

    for (int i = 0; i < 7; i++) begin
      do_blob(i, i[0]);
    end

    nonce_kept = nonce;
    do_nonce(4);
    do_challenge(1);

    for (int i = 7; i < BLOBS; i++) begin
      do_blob(i, !i[0]);
    end

    nonce_kept = nonce;
    do_blob(1, 1'b1);
    check("nonce held", nonce, nonce_kept, 0);
    digest_kept = digest;
    repeat (50) @(negedge core_clk);
    check("digest held", digest, digest_kept, 0);
    do_nonce(5);
    checks++;
    if (trng_index != TRNG_WORDS) begin
      failures++;
      $display("FAIL %0d TRNG words taken, expected %0d", trng_index, TRNG_WORDS);
    end

    checks++;
    $display("update operands: %0d write cycles checked", operand_checks);
    if (operand_checks == 0) begin
      failures++;
      $display("FAIL update operands never checked");
    end

    checks++;
    $display("round gates: %0d round cycles, %0d checked with the two before, %0d gate openings, none on three consecutive cycles",
             round_cycles, checked_cycles, round_openings);
    if (round_cycles == 0 || checked_cycles == 0) begin
      failures++;
      $display("FAIL round gates never seen in ROUND");
    end

    $display("%0d checks, %0d failures, %0d cycles", checks, failures, cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
