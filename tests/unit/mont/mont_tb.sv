// Montgomery array unit bench
`timescale 1ns / 1ps

module mont_tb;

  parameter int ELEMENTS = 4;

  localparam logic [2:0] OP_MUL_SR2 = 3'd0;
  localparam logic [2:0] OP_SQR_X   = 3'd1;
  localparam logic [2:0] OP_MUL_XS  = 3'd2;
  localparam logic [2:0] OP_MUL_X1  = 3'd3;
  localparam logic [2:0] OP_CMP_SN  = 3'd4;

  localparam logic [2:0] MEM_N  = 3'd0;
  localparam logic [2:0] MEM_R2 = 3'd1;
  localparam logic [2:0] MEM_S  = 3'd2;
  localparam logic [2:0] MEM_X  = 3'd3;

  localparam int HOST_LATENCY = 4;

  logic             core_clk;
  logic             mont_clk;
  logic             rst_n;
  logic             root_enable;

  logic             op_valid;
  logic             op_ready;
  logic [2:0]       op_code;
  logic [5:0]       op_words;
  logic [15:0]      op_nprime;
  logic             op_abort;
  logic             op_done;
  logic             op_flag;
  logic [15:0]      mul_cycles;
  logic             busy;
  logic             host_valid;
  logic             host_ready;
  logic             host_write;
  logic [2:0]       host_mem;
  logic [5:0]       host_addr;
  logic [63:0]      host_wdata;
  logic [63:0]      host_rdata;
  logic             host_rvalid;
  logic [5:0]       mem_ce;
  logic [5:0]       mem_we;
  logic [5:0][5:0]  mem_addr;
  logic [5:0][63:0] mem_wdata;
  logic [5:0][63:0] mem_rdata;

  logic [63:0] vectors [0:1023];
  logic [63:0] readback [0:63];
  int          m;
  logic [15:0] nprime;
  int          errors;
  int          checks;
  longint      cycle;

  // Free-running clock and the array's root gate
  initial begin
    core_clk = 1'b0;
    forever #3.65 core_clk = ~core_clk;
  end

  // Count cycles at the rising edge, so the count is settled where the
  // bench samples at the falling edge
  always @(posedge core_clk) begin
    cycle = cycle + 1;
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      root_enable <= 1'b0;
    end else begin
      root_enable <= busy;
    end
  end

  dau_icg u_root_gate (
    .clk    (core_clk),
    .enable (root_enable),
    .test_en(1'b0),
    .gclk   (mont_clk)
  );

  dau_mont #(
    .ELEMENTS(ELEMENTS)
  ) dut (
    .clk        (mont_clk),
    .rst_n      (rst_n),
    .test_en    (1'b0),
    .op_valid   (op_valid),
    .op_ready   (op_ready),
    .op_code    (op_code),
    .op_words   (op_words),
    .op_nprime  (op_nprime),
    .op_abort   (op_abort),
    .op_done    (op_done),
    .op_flag    (op_flag),
    .mul_cycles (mul_cycles),
    .busy       (busy),
    .host_valid (host_valid),
    .host_ready (host_ready),
    .host_write (host_write),
    .host_mem   (host_mem),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_rdata (host_rdata),
    .host_rvalid(host_rvalid),
    .mem_ce     (mem_ce),
    .mem_we     (mem_we),
    .mem_addr   (mem_addr),
    .mem_wdata  (mem_wdata),
    .mem_rdata  (mem_rdata)
  );

  for (genvar i = 0; i < 6; i++) begin : g_mem
    dau_sram u_mem (
      .mem_clk(mont_clk),
      .clk    (mont_clk),
      .rst_n  (rst_n),
      .test_en(1'b0),
      .ce     (mem_ce[i]),
      .we     (mem_we[i]),
      .addr   (mem_addr[i]),
      .wdata  (mem_wdata[i]),
      .rdata  (mem_rdata[i])
    );
  end

  // Flag writes beyond the longest operand, 48 words or 24 words of T per bank
  always @(posedge mont_clk) begin
    for (int i = 0; i < 6; i++) begin
      if (rst_n && mem_ce[i] && mem_we[i] && (mem_addr[i] >= ((i >= 4) ? 6'd24 : 6'd48))) begin
        $display("BENCH FAIL memory %0d written at address %0d", i, mem_addr[i]);
        errors++;
      end
    end
  end

  // Step past a rising edge. The bench drives 1 ns after the edge because
  // the gated clocks inside the design rise a delta cycle after core_clk.
  task automatic drive_edge();
    @(posedge core_clk);
    #1;
  endtask

  task automatic fail(input string what);
    $display("BENCH FAIL %s", what);
    errors++;
  endtask

  // Check that no array write is pending while a host request is ready,
  // which the write data select relies on
  always @(negedge core_clk) begin
    if (rst_n && dut.host_ready &&
        ((dut.write_event && (dut.write_word < dut.words)) || (dut.sub_p[3] && dut.sub_write_p[3]))) begin
      fail($sformatf("array write pending while a host request is ready, cycle %0d", cycle));
    end
  end

  // Offsets into the case file
  function automatic int at_n();
    return 2;
  endfunction

  function automatic int at_r2();
    return 2 + m;
  endfunction

  function automatic int at_vector(input int v, input int part);
    return 2 + 2 * m + 3 * m * v + m * part;
  endfunction

  function automatic int at_chain(input int part);
    return 2 + 14 * m + m * part;
  endfunction

  task automatic host_put(input logic [2:0] mem, input int addr, input logic [63:0] data);
    host_valid <= 1'b1;
    host_write <= 1'b1;
    host_mem   <= mem;
    host_addr  <= 6'(addr);
    host_wdata <= data;
    do begin
      @(negedge core_clk);
    end while (!host_ready);
    drive_edge();
    host_valid <= 1'b0;
  endtask

  task automatic load(input logic [2:0] mem, input int base);
    for (int w = 0; w < m; w++) begin
      host_put(mem, w, vectors[base + w]);
    end
  endtask

  // Read m words back to back and check the return latency
  task automatic fetch(input logic [2:0] mem);
    int          sent;
    int          got;
    logic        transfer;
    logic        returned;
    logic [63:0] data;
    longint      sent_at [0:63];
    sent = 0;
    got  = 0;
    host_write <= 1'b0;
    host_mem   <= mem;
    host_valid <= 1'b1;
    host_addr  <= 6'd0;
    while (got < m) begin
      @(negedge core_clk);
      transfer = host_valid && host_ready;
      returned = host_rvalid;
      data     = host_rdata;
      if (transfer) begin
        sent_at[sent] = cycle;
        sent++;
      end
      if (returned) begin
        if (cycle - sent_at[got] != HOST_LATENCY) begin
          fail($sformatf("host read latency %0d", cycle - sent_at[got]));
        end
        readback[got] = data;
        got++;
      end
      drive_edge();
      host_valid <= (sent < m);
      host_addr  <= 6'(sent);
    end
  endtask

  task automatic expect_words(input logic [2:0] mem, input int base, input string what);
    int bad;
    fetch(mem);
    bad = 0;
    for (int w = 0; w < m; w++) begin
      if (readback[w] !== vectors[base + w]) begin
        bad++;
        if (bad <= 2) begin
          $display("  word %0d got %016x expected %016x", w, readback[w], vectors[base + w]);
        end
      end
    end
    checks++;
    if (bad != 0) begin
      fail($sformatf("%s: %0d of %0d words differ", what, bad, m));
    end
  endtask

  // Run one operation and return its flag
  task automatic run(input logic [2:0] code, output logic flag);
    longint start;
    longint limit;
    op_valid  <= 1'b1;
    op_code   <= code;
    op_words  <= 6'(m);
    op_nprime <= nprime;
    do begin
      @(negedge core_clk);
    end while (!op_ready);
    start = cycle;
    drive_edge();
    op_valid <= 1'b0;
    limit = cycle + 20000;
    do begin
      @(negedge core_clk);
    end while (!op_done && cycle < limit);
    if (!op_done) begin
      fail($sformatf("operation %0d never finished", code));
    end
    flag = op_flag;
    if ((code != OP_CMP_SN) && (longint'(mul_cycles) + 2 != cycle - start)) begin
      fail($sformatf("mul_cycles %0d against %0d cycles from acceptance to done", mul_cycles, cycle - start));
    end
  endtask

  task automatic multiply(input logic [2:0] code);
    logic flag;
    run(code, flag);
  endtask

  task automatic compare(input logic expected, input string what);
    logic flag;
    run(OP_CMP_SN, flag);
    checks++;
    if (flag !== expected) begin
      fail($sformatf("CMP_SN %s gave %0d", what, flag));
    end
  endtask

  task automatic run_case(input string path);
    int limit;
    int file;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    $fclose(file);
    $readmemh(path, vectors);
    m      = int'(vectors[0]);
    nprime = vectors[1][15:0];
    $display("case %s: m = %0d, n' = %04x", path, m, nprime);

    load(MEM_N, at_n());

    // Products of the four vector pairs through MUL_XS and MUL_SR2
    for (int v = 0; v < 4; v++) begin
      load(MEM_X, at_vector(v, 0));
      load(MEM_S, at_vector(v, 1));
      multiply(OP_MUL_XS);
      expect_words(MEM_X, at_vector(v, 2), $sformatf("MUL_XS vector %0d", v));
      load(MEM_S, at_vector(v, 0));
      load(MEM_R2, at_vector(v, 1));
      multiply(OP_MUL_SR2);
      expect_words(MEM_X, at_vector(v, 2), $sformatf("MUL_SR2 vector %0d into X", v));
      expect_words(MEM_S, at_vector(v, 2), $sformatf("MUL_SR2 vector %0d into S", v));
    end
    $display("  MUL_XS and MUL_SR2 done, %0d errors so far", errors);

    // Squarings and the multiply by one
    for (int v = 1; v < 4; v += 2) begin
      load(MEM_X, at_vector(v, 0));
      multiply(OP_SQR_X);
      expect_words(MEM_X, at_vector(v, 2), $sformatf("SQR_X vector %0d", v));
    end
    load(MEM_X, at_vector(2, 0));
    multiply(OP_MUL_X1);
    expect_words(MEM_X, at_vector(2, 2), "MUL_X1 vector 2");
    $display("  SQR_X and MUL_X1 done, %0d errors so far", errors);

    // The 19 multiplies of a verification
    load(MEM_R2, at_r2());
    load(MEM_S, at_chain(0));
    multiply(OP_MUL_SR2);
    expect_words(MEM_S, at_chain(1), "chain S R into S");
    expect_words(MEM_X, at_chain(1), "chain S R into X");
    for (int k = 0; k < 16; k++) begin
      multiply(OP_SQR_X);
    end
    multiply(OP_MUL_XS);
    multiply(OP_MUL_X1);
    expect_words(MEM_X, at_chain(2), "chain S^65537");
    $display("  19-multiply chain done, mul_cycles %0d, %0d errors so far", mul_cycles, errors);
    if (m == 48) begin
      limit = 38800 / ELEMENTS;
      void'($value$plusargs("cycle_limit=%d", limit));
      $display("FIGURE mul3072_cycles %0d", mul_cycles);
      $display("  3,072-bit multiply takes %0d cycles at %0d elements, limit %0d", mul_cycles, ELEMENTS, limit);
      if (int'(mul_cycles) > limit) begin
        fail("3,072-bit multiply over its cycle limit");
      end
    end

    // S against N, both ways
    load(MEM_S, at_chain(0));
    compare(1'b1, "signature below N");
    load(MEM_S, at_n());
    compare(1'b0, "S equal to N");
    host_put(MEM_S, 0, vectors[at_n()] - 64'd1);
    compare(1'b1, "S one below N");
    host_put(MEM_S, m - 1, vectors[at_n() + m - 1] + 64'd1);
    compare(1'b0, "S above N in its top word");
    $display("  CMP_SN done, %0d errors so far", errors);

    // Abort a multiply part way and run it again
    load(MEM_X, at_vector(0, 0));
    load(MEM_S, at_vector(0, 1));
    op_valid  <= 1'b1;
    op_code   <= OP_MUL_XS;
    op_words  <= 6'(m);
    op_nprime <= nprime;
    do begin
      @(negedge core_clk);
    end while (!op_ready);
    drive_edge();
    op_valid <= 1'b0;
    repeat (300) drive_edge();
    op_abort <= 1'b1;
    drive_edge();
    op_abort <= 1'b0;
    repeat (20) drive_edge();
    checks++;
    if (busy || op_done) begin
      fail("array still busy after an abort");
    end
    multiply(OP_MUL_XS);
    expect_words(MEM_X, at_vector(0, 2), "MUL_XS after an abort");
    $display("  abort done, %0d errors so far", errors);
  endtask

  initial begin
    string cases [6];
    cases[0] = "tests/cases/mont1024.hex";
    cases[1] = "tests/cases/mont1088.hex";
    cases[2] = "tests/cases/mont3072.hex";
    cases[3] = "build/mont/mont1152.hex";
    cases[4] = "build/mont/mont2048.hex";
    cases[5] = "build/mont/mont3008.hex";
    errors     = 0;
    checks     = 0;
    cycle      = 0;
    rst_n      = 1'b0;
    op_valid   = 1'b0;
    op_code    = 3'd0;
    op_words   = 6'd0;
    op_nprime  = 16'd0;
    op_abort   = 1'b0;
    host_valid = 1'b0;
    host_write = 1'b0;
    host_mem   = 3'd0;
    host_addr  = 6'd0;
    host_wdata = 64'd0;
    $display("mont_tb: ELEMENTS = %0d", ELEMENTS);
    if ($test$plusargs("trace")) begin
      $dumpfile("build/mont/mont_tb.fst");
      $dumpvars(0, mont_tb);
    end
    repeat (3) drive_edge();
    rst_n = 1'b1;
    repeat (3) drive_edge();
    if (busy) begin
      fail("busy after reset with no request");
    end
    foreach (cases[i]) begin
      run_case(cases[i]);
    end
    $display("mont_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
