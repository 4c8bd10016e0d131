// Scan shift and test-mode exit
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 9;
  localparam int MAX_LENGTH = 16384;
  localparam int EXTRA_BITS = 100;
  localparam int EXIT_CYCLES = 200;
  localparam real SHIFT_HALF_NS = 20.0;
  localparam real SAMPLE_NS = 0.1;

  logic         core_clk = 0;
  logic         ring_clk = 0;
  logic         core_rst_n = 1;
  logic         ring_rst_n = 1;
  logic         test_mode = 1;
  logic         scan_en = 1;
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

  dau_top dut (
    .core_clk           (core_clk),
    .ring_clk           (ring_clk),
    .core_rst_n         (core_rst_n),
    .ring_rst_n         (ring_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .mbox_req_data      (mbox_req_data),
    .mbox_req_valid     (mbox_req_valid),
    .mbox_req_ready     (mbox_req_ready),
    .mbox_rsp_data      (mbox_rsp_data),
    .mbox_rsp_valid     (mbox_rsp_valid),
    .mbox_rsp_ready     (mbox_rsp_ready),
    .dapb_psel          (dapb_psel),
    .dapb_penable       (dapb_penable),
    .dapb_pwrite        (dapb_pwrite),
    .dapb_paddr         (dapb_paddr),
    .dapb_pwdata        (dapb_pwdata),
    .dapb_pstrb         (dapb_pstrb),
    .dapb_pprot         (dapb_pprot),
    .dapb_prdata        (dapb_prdata),
    .dapb_pready        (dapb_pready),
    .dapb_pslverr       (dapb_pslverr),
    .tapb_psel          (tapb_psel),
    .tapb_penable       (tapb_penable),
    .tapb_pwrite        (tapb_pwrite),
    .tapb_paddr         (tapb_paddr),
    .tapb_pwdata        (tapb_pwdata),
    .tapb_pstrb         (tapb_pstrb),
    .tapb_pprot         (tapb_pprot),
    .tapb_prdata        (tapb_prdata),
    .tapb_pready        (tapb_pready),
    .tapb_pslverr       (tapb_pslverr),
    .dom_invasive_en    (dom_invasive_en),
    .dom_noninvasive_en (dom_noninvasive_en),
    .dom_secure_en      (dom_secure_en),
    .dom_trace_en       (dom_trace_en),
    .dom_cti_gate       (dom_cti_gate),
    .trng_data          (trng_data),
    .trng_valid         (trng_valid),
    .trng_ready         (trng_ready),
    .fuse_key_digest    (fuse_key_digest),
    .fuse_device_id     (fuse_device_id),
    .fuse_valid         (fuse_valid),
    .ring_in_data       (ring_in_data),
    .ring_in_valid      (ring_in_valid),
    .ring_out_data      (ring_out_data),
    .ring_out_valid     (ring_out_valid)
  );

  // Clocks, in phase during shift
  real core_half_ns = SHIFT_HALF_NS;
  real ring_half_ns = SHIFT_HALF_NS;

  always #(core_half_ns) core_clk = ~core_clk;
  always #(ring_half_ns) ring_clk = ~ring_clk;

  // Chain lengths and polarity from the netlist trace
  int length [CHAINS];
  int invert [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      string name;
      int value;
      name = $sformatf("length%0d=%%d", k);
      if (!$value$plusargs(name, value))
        $fatal(1, "FAIL plusarg +length%0d missing", k);
      length[k] = value;
      name = $sformatf("invert%0d=%%d", k);
      if (!$value$plusargs(name, value))
        $fatal(1, "FAIL plusarg +invert%0d missing", k);
      invert[k] = value;
      if (length[k] < 1 || length[k] > MAX_LENGTH - EXTRA_BITS)
        $fatal(1, "FAIL chain %0d length %0d out of range", k, length[k]);
      if (length[k] > longest)
        longest = length[k];
    end
  end

  // Enables and target APB strobes, watched in the exit run
  logic [65:0] watched;
  assign watched = {dom_invasive_en, dom_noninvasive_en, dom_secure_en, dom_trace_en,
                    dom_cti_gate, tapb_psel, tapb_penable};

  function automatic string watched_name(int index);
    if (index == 0) return "tapb_penable";
    if (index == 1) return "tapb_psel";
    if (index < 34) return $sformatf("dom_cti_gate[%0d]", index - 2);
    if (index < 42) return $sformatf("dom_trace_en[%0d]", index - 34);
    if (index < 50) return $sformatf("dom_secure_en[%0d]", index - 42);
    if (index < 58) return $sformatf("dom_noninvasive_en[%0d]", index - 50);
    return $sformatf("dom_invasive_en[%0d]", index - 58);
  endfunction

  // Flush a pseudo-random pattern through every chain
  logic history [CHAINS][MAX_LENGTH];

  task automatic flush_run();
    logic [15:0] lfsr [CHAINS];
    int          compared [CHAINS];
    int          mismatched [CHAINS];
    int          cycles;
    int          good;

    cycles = longest + EXTRA_BITS;
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k] = 16'hace1 + 16'h1111 * k;
      compared[k] = 0;
      mismatched[k] = 0;
    end
    $display("scan: flushing %0d cycles through %0d chains, longest %0d", cycles, CHAINS, longest);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);

      // Compare what left each chain
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k]) begin
          logic expected;
          expected = history[k][cycle - length[k]] ^ (invert[k] != 0);
          compared[k]++;
          if (scan_out[k] !== expected) begin
            if (mismatched[k] < 3)
              $display("scan: chain %0d cycle %0d scan_out %b, expected %b", k, cycle, scan_out[k], expected);
            mismatched[k]++;
          end
        end
      end

      // Drive the next bit
      for (int k = 0; k < CHAINS; k++) begin
        history[k][cycle] = lfsr[k][0];
        scan_in[k] = lfsr[k][0];
        lfsr[k] = {lfsr[k][0] ^ lfsr[k][2] ^ lfsr[k][3] ^ lfsr[k][5], lfsr[k][15:1]};
      end
    end

    good = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (mismatched[k] == 0 && compared[k] > 0) begin
        good++;
        $display("PASS flush chain %0d, %0d flops, %0d bits compared", k, length[k], compared[k]);
      end else begin
        $display("FAIL flush chain %0d, %0d flops, %0d of %0d bits wrong", k, length[k], mismatched[k], compared[k]);
      end
    end
    $display("scan: chains ok %0d", good);
  endtask

  // Load ones everywhere, leave test mode, and watch the enables
  task automatic exit_run();
    int rises [66];
    int reported;
    int total;
    logic [65:0] previous;

    for (int i = 0; i < 66; i++)
      rises[i] = 0;
    reported = 0;

    fork
      begin
        $display("scan: shifting ones for %0d cycles", longest + 10);
        repeat (longest + 10) begin
          @(negedge core_clk);
          scan_in = '1;
        end

        @(negedge core_clk);
        scan_en = 0;
        $display("scan: scan_en low at %0.1f ns", $realtime);
        @(negedge core_clk);
        test_mode = 0;
        core_half_ns = 3.65;
        ring_half_ns = 10.0;
        $display("scan: test_mode low at %0.1f ns, functional clocks for %0d core cycles", $realtime, EXIT_CYCLES);
        repeat (EXIT_CYCLES) @(posedge core_clk);
      end

      // Sample between clock edges so that events of one time step settle
      begin
        #(SAMPLE_NS / 2);
        previous = '0;
        forever begin
          for (int i = 0; i < 66; i++) begin
            if (watched[i] !== 1'b0 && previous[i] === 1'b0) begin
              if (reported < 8)
                $display("scan: %s rose to %b at %0.2f ns", watched_name(i), watched[i], $realtime);
              reported++;
              rises[i]++;
            end
          end
          previous = watched;
          #(SAMPLE_NS);
        end
      end
    join_any
    disable fork;

    total = 0;
    for (int i = 0; i < 66; i++)
      total += rises[i];
    for (int group = 0; group < 7; group++) begin
      string name;
      int first;
      int last;
      int count;
      case (group)
        0: begin name = "dom_invasive_en";    first = 58; last = 65; end
        1: begin name = "dom_noninvasive_en"; first = 50; last = 57; end
        2: begin name = "dom_secure_en";      first = 42; last = 49; end
        3: begin name = "dom_trace_en";       first = 34; last = 41; end
        4: begin name = "dom_cti_gate";       first = 2;  last = 33; end
        5: begin name = "tapb_psel";          first = 1;  last = 1;  end
        default: begin name = "tapb_penable"; first = 0;  last = 0;  end
      endcase
      count = 0;
      for (int i = first; i <= last; i++)
        count += rises[i];
      if (count == 0)
        $display("PASS exit %s stays low", name);
      else
        $display("FAIL exit %s rose %0d times", name, count);
    end
    $display("scan: enable rises %0d", total);
  endtask

  initial begin
    string test;
    #1;
    if (!$value$plusargs("test=%s", test))
      $fatal(1, "FAIL plusarg +test missing");
    $display("scan: run %s, test_mode %b scan_en %b", test, test_mode, scan_en);
    if (test == "flush")
      flush_run();
    else if (test == "exit")
      exit_run();
    else
      $fatal(1, "FAIL unknown run %s", test);
    $display("SCAN DONE");
    $finish;
  end

endmodule
