// Debug APB filter
`timescale 1ns / 1ps

module apb_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bus_enable = 1'b0;
  logic        lock = 1'b0;
  logic [63:0] permissions = '0;

  logic        dapb_psel = 1'b0;
  logic        dapb_penable = 1'b0;
  logic        dapb_pwrite = 1'b0;
  logic [31:0] dapb_paddr = '0;
  logic [31:0] dapb_pwdata = '0;
  logic [3:0]  dapb_pstrb = '0;
  logic [2:0]  dapb_pprot = '0;
  logic [31:0] dapb_prdata;
  logic        dapb_pready;
  logic        dapb_pslverr;

  logic        tapb_psel;
  logic        tapb_penable;
  logic        tapb_pwrite;
  logic [31:0] tapb_paddr;
  logic [31:0] tapb_pwdata;
  logic [3:0]  tapb_pstrb;
  logic [2:0]  tapb_pprot;
  logic [31:0] tapb_prdata;
  logic        tapb_pready;
  logic        tapb_pslverr;

  integer errors = 0;
  integer checks = 0;

  always #3.65 clk = ~clk;

  dau_apb_filter u_filter (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (1'b0),
    .bus_enable  (bus_enable),
    .lock        (lock),
    .permissions (permissions),
    .dapb_psel   (dapb_psel),
    .dapb_penable(dapb_penable),
    .dapb_pwrite (dapb_pwrite),
    .dapb_paddr  (dapb_paddr),
    .dapb_pwdata (dapb_pwdata),
    .dapb_pstrb  (dapb_pstrb),
    .dapb_pprot  (dapb_pprot),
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
    .tapb_prdata (tapb_prdata),
    .tapb_pready (tapb_pready),
    .tapb_pslverr(tapb_pslverr)
  );

  integer cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input logic condition, input string message);
    checks = checks + 1;
    if (!condition) begin
      errors = errors + 1;
      $display("FAIL at %0t: %s", $realtime, message);
    end
  endtask

  // Target with a set number of wait states
  integer      wait_states = 0;
  integer      waited = 0;
  integer      transfers = 0;
  logic [31:0] last_paddr;
  logic [31:0] last_pwdata;
  logic [3:0]  last_pstrb;
  logic [2:0]  last_pprot;
  logic        last_pwrite;

  assign tapb_pready  = tapb_psel & tapb_penable & (waited >= wait_states);
  assign tapb_prdata  = tapb_pready ? {tapb_paddr[15:0], ~tapb_paddr[15:0]} : 32'hdeadbeef;
  assign tapb_pslverr = tapb_pready & tapb_paddr[4];

  always @(posedge clk) begin
    if (tapb_psel && tapb_penable && !tapb_pready) begin
      waited <= waited + 1;
    end else begin
      waited <= 0;
    end
    if (tapb_psel && tapb_penable && tapb_pready) begin
      transfers <= transfers + 1;
      last_paddr  <= tapb_paddr;
      last_pwdata <= tapb_pwdata;
      last_pstrb  <= tapb_pstrb;
      last_pprot  <= tapb_pprot;
      last_pwrite <= tapb_pwrite;
    end
  end

  // Check the target side protocol
  logic        previous_psel = 1'b0;
  logic        previous_penable = 1'b0;
  logic        previous_pready = 1'b0;
  logic [31:0] previous_paddr;

  always @(posedge clk) begin
    if (tapb_penable) begin
      check(tapb_psel, "tapb_penable without tapb_psel");
    end
    if (tapb_psel && !previous_psel) begin
      check(!tapb_penable, "tapb transfer without a setup phase");
    end
    if (previous_psel && !previous_penable) begin
      check(tapb_psel && tapb_penable, "tapb access phase does not follow the setup phase");
    end
    if (previous_psel && previous_penable && !previous_pready) begin
      check(tapb_psel && tapb_penable && tapb_paddr == previous_paddr, "tapb transfer dropped or changed before pready");
    end
    if (!bus_enable) begin
      check(!tapb_psel && !tapb_penable, "tapb active while the bus is disabled");
    end
    previous_psel    <= tapb_psel;
    previous_penable <= tapb_penable;
    previous_pready  <= tapb_pready;
    previous_paddr   <= tapb_paddr;
  end

  // Debugger access, returning the cycles beyond a direct access without wait states
  task automatic apb_access(input logic write, input logic [31:0] address, input logic [31:0] data,
                            input logic [2:0] prot, input logic back_to_back, output logic [31:0] rdata,
                            output logic slverr, output integer added);
    integer setup_edge;
    if (!back_to_back) begin
      @(posedge clk);
    end
    #0.5;
    dapb_psel    = 1'b1;
    dapb_penable = 1'b0;
    dapb_pwrite  = write;
    dapb_paddr   = address;
    dapb_pwdata  = data;
    dapb_pstrb   = 4'b1011;
    dapb_pprot   = prot;
    setup_edge   = cycle;
    @(posedge clk);
    #0.5;
    dapb_penable = 1'b1;
    forever begin
      @(posedge clk);
      if (dapb_pready) begin
        break;
      end
    end
    rdata  = dapb_prdata;
    slverr = dapb_pslverr;
    added  = cycle - setup_edge - 1;
    #0.5;
    dapb_penable = 1'b0;
    dapb_psel    = 1'b0;
  endtask

  function automatic logic allowed(input logic [2:0] domain, input logic write, input logic [2:0] prot);
    logic [7:0] bits;
    bits = permissions[8 * domain +: 8];
    return (write ? bits[0] : bits[1]) & (prot[1] | bits[2]);
  endfunction

  // Access every domain against a permission pattern
  task automatic sweep_domains(input logic [63:0] pattern);
    logic [31:0] rdata;
    logic        slverr;
    integer      added;
    integer      transfers_before;
    logic [31:0] address;
    logic        expect_forward;
    logic        write;
    logic [2:0]  prot;

    permissions = pattern;
    for (integer d = 0; d < 8; d++) begin
      for (integer kind = 0; kind < 4; kind++) begin
        write   = kind[0];
        prot    = kind[1] ? 3'b010 : 3'b000;
        address = 32'h4000_0000 | (d << 13) | (kind << 2) | 32'h100;
        expect_forward = allowed(3'(d), write, prot);
        transfers_before = transfers;
        apb_access(write, address, 32'h1234_0000 | d, prot, 1'b0, rdata, slverr, added);
        if (expect_forward) begin
          check(transfers == transfers_before + 1, "allowed access not forwarded");
          check(last_paddr == address && last_pwrite == write && last_pprot == prot && last_pstrb == 4'b1011,
                "forwarded request changed");
          check(!write || last_pwdata == (32'h1234_0000 | d), "forwarded write data changed");
          check(rdata == {address[15:0], ~address[15:0]} && !slverr, "target response not returned unchanged");
          check(added == 3 + 0, $sformatf("forwarded access added %0d cycles", added));
        end else begin
          check(transfers == transfers_before, "blocked access appeared on tapb");
          check(slverr && rdata == 32'h0, "blocked access not answered with PSLVERR and zero data");
          check(added <= 3, $sformatf("blocked access added %0d cycles", added));
        end
      end
    end
  endtask

  task automatic test_domains();
    $display("domains: every domain, read and write, secure and non-secure");
    sweep_domains(64'h0);
    sweep_domains(64'hffff_ffff_ffff_ffff);
    sweep_domains(64'h0302_0100_0706_0504);
    sweep_domains(64'h0b06_0a05_0903_0e0d);
  endtask

  task automatic test_latency();
    logic [31:0] rdata;
    logic        slverr;
    integer      added;

    permissions = 64'hffff_ffff_ffff_ffff;
    for (integer w = 0; w < 4; w++) begin
      wait_states = w;
      $display("latency: %0d wait states, from idle and back to back", w);
      repeat (200) @(posedge clk);
      apb_access(1'b0, 32'h0000_2000, 32'h0, 3'b010, 1'b0, rdata, slverr, added);
      check(added - w == 3, $sformatf("first access after idle added %0d cycles", added - w));
      for (integer i = 0; i < 4; i++) begin
        apb_access(i[0], 32'h0000_4000 + 4 * i, 32'h55aa_0000 + i, 3'b010, 1'b1, rdata, slverr, added);
        check(added - w == 3, $sformatf("back-to-back access added %0d cycles", added - w));
      end
    end
    wait_states = 0;

    $display("latency: target PSLVERR passes through");
    apb_access(1'b0, 32'h0000_2010, 32'h0, 3'b010, 1'b0, rdata, slverr, added);
    check(slverr && rdata == 32'h2010_dfef, "target error not returned");
  endtask

  // A lock as the permission registers take it: high for one cycle, whose
  // closing edge clears the registers. Called between clock edges.
  task automatic lock_pulse();
    lock = 1'b1;
    @(posedge clk);
    #0.5;
    lock = 1'b0;
    permissions = 64'h0;
  endtask

  task automatic test_locks();
    logic [31:0] rdata;
    logic        slverr;
    integer      added;
    integer      transfers_before;
    logic        in_window;

    $display("locks: a lock before the filter forwards the access cancels it");
    permissions = 64'hffff_ffff_ffff_ffff;
    transfers_before = transfers;
    fork
      apb_access(1'b1, 32'h0000_6000, 32'h1, 3'b010, 1'b0, rdata, slverr, added);
      begin
        @(posedge clk);
        #1;
        check(!tapb_psel && !u_filter.request_valid, "lock placed outside the setup cycle");
        lock_pulse();
      end
    join
    check(transfers == transfers_before && slverr && rdata == 32'h0, "lock before forwarding did not cancel the access");

    $display("locks: a lock in the cycle that forwards the access");
    permissions = 64'hffff_ffff_ffff_ffff;
    wait_states = 2;
    transfers_before = transfers;
    fork
      apb_access(1'b0, 32'h0000_6000, 32'h1, 3'b010, 1'b0, rdata, slverr, added);
      begin
        @(posedge clk);
        @(posedge clk);
        #1;
        check(!tapb_psel && u_filter.request_valid, "lock placed outside the forwarding cycle");
        lock_pulse();
      end
    join
    check(transfers == transfers_before + 1, "transfer forwarded with a lock not held to pready on tapb");
    check(slverr && rdata == 32'h0, "lock in the forwarding cycle not answered with PSLVERR and zero data");

    $display("locks: a lock during a forwarded access, up to the cycle of pready");
    for (integer when = 0; when < 6; when++) begin
      permissions = 64'hffff_ffff_ffff_ffff;
      wait_states = 4;
      transfers_before = transfers;
      fork
        apb_access(1'b0, 32'h0000_6000, 32'h1, 3'b010, 1'b0, rdata, slverr, added);
        begin
          @(posedge tapb_psel);
          repeat (when) @(posedge clk);
          #1;
          check(tapb_psel && (when < 5 || tapb_pready), "lock placed outside the forwarded transfer");
          lock_pulse();
        end
      join
      check(transfers == transfers_before + 1, "locked transfer not held to pready on tapb");
      check(slverr && rdata == 32'h0, "lock during a forwarded access not answered with PSLVERR and zero data");
    end

    $display("locks: a lock, then a new grant, during a forwarded access");
    permissions = 64'hffff_ffff_ffff_ffff;
    transfers_before = transfers;
    fork
      apb_access(1'b1, 32'h0000_6000, 32'h1, 3'b010, 1'b0, rdata, slverr, added);
      begin
        @(posedge tapb_psel);
        @(posedge clk);
        #1;
        lock_pulse();
        @(posedge clk);
        #0.5;
        permissions = 64'hffff_ffff_ffff_ffff;
        in_window = tapb_psel && !tapb_pready;
        check(in_window, "new grant placed outside the forwarded transfer");
      end
    join
    check(transfers == transfers_before + 1, "locked transfer not held to pready on tapb");
    check(slverr && rdata == 32'h0, "lock followed by a new grant not answered with PSLVERR and zero data");
    wait_states = 0;
  endtask

  // A new grant that removes the permission of a forwarded access, with no
  // lock, leaves its answer to the target
  task automatic test_grants();
    logic [31:0] rdata;
    logic        slverr;
    integer      added;
    integer      transfers_before;
    logic [31:0] address;
    logic [63:0] narrowed;

    $display("grants: a narrower grant during a forwarded access, no lock");
    for (integer kind = 0; kind < 4; kind++) begin
      for (integer when = 0; when < 6; when++) begin
        // kind 0 and 2 read, 1 and 3 write; 0 and 1 lose only their own domain, 2 and 3 every domain
        address  = 32'h0000_6004;
        narrowed = kind[1] ? 64'h0 : 64'hffff_ffff_00ff_ffff;
        permissions = 64'hffff_ffff_ffff_ffff;
        wait_states = 4;
        transfers_before = transfers;
        fork
          apb_access(kind[0], address, 32'h7e00_0000 | when, 3'b010, 1'b0, rdata, slverr, added);
          begin
            @(posedge tapb_psel);
            repeat (when) @(posedge clk);
            #1;
            check(tapb_psel && (when < 5 || tapb_pready), "grant placed outside the forwarded transfer");
            permissions = narrowed;
          end
        join
        check(transfers == transfers_before + 1, "transfer under a narrowed grant not completed on tapb");
        check(last_paddr == address && last_pwrite == kind[0], "transfer under a narrowed grant changed");
        check(!kind[0] || last_pwdata == (32'h7e00_0000 | when), "write data under a narrowed grant changed");
        check(slverr == address[4] && rdata == {address[15:0], ~address[15:0]},
              $sformatf("target response not returned after a narrower grant (kind %0d, cycle %0d)", kind, when));
      end
    end
    wait_states = 0;
  endtask

  task automatic test_reset();
    logic [31:0] rdata;
    logic        slverr;
    integer      added;
    integer      stalled;

    $display("reset: an access waits while the core is in reset");
    permissions = 64'hffff_ffff_ffff_ffff;
    rst_n = 1'b0;
    bus_enable = 1'b0;
    stalled = 0;
    fork
      apb_access(1'b0, 32'h0000_0000, 32'h0, 3'b010, 1'b0, rdata, slverr, added);
      begin
        repeat (20) begin
          @(posedge clk);
          if (dapb_pready) begin
            stalled = stalled + 1;
          end
        end
        #0.5;
        rst_n = 1'b1;
        @(posedge clk);
        #0.5;
        bus_enable = 1'b1;
      end
    join
    check(stalled == 0, "dapb_pready high in reset");
    check(!slverr && rdata == 32'h0000_ffff, "waiting access not completed after reset");
  endtask

  initial begin
    #20us;
    $display("FAIL: watchdog");
    $finish;
  end

  initial begin
    $display("apb_tb: start");
    repeat (3) @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    @(posedge clk);
    #0.5;
    bus_enable = 1'b1;
    test_domains();
    test_latency();
    test_locks();
    test_grants();
    test_reset();
    if (errors == 0) begin
      $display("apb_tb: PASS (%0d checks)", checks);
    end else begin
      $display("apb_tb: FAIL (%0d of %0d checks failed)", errors, checks);
    end
    $finish;
  end

endmodule
