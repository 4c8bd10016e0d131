// Debug authentication unit
module dau_top #(
  parameter int ELEMENTS = 3
) (
  // clocks, resets and test
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out,

  // debugger mailbox
  input  logic [31:0]  mbox_req_data,
  input  logic         mbox_req_valid,
  output logic         mbox_req_ready,
  output logic [31:0]  mbox_rsp_data,
  output logic         mbox_rsp_valid,
  input  logic         mbox_rsp_ready,

  // debug APB from the debug port
  input  logic         dapb_psel,
  input  logic         dapb_penable,
  input  logic         dapb_pwrite,
  input  logic [31:0]  dapb_paddr,
  input  logic [31:0]  dapb_pwdata,
  input  logic [3:0]   dapb_pstrb,
  input  logic [2:0]   dapb_pprot,
  output logic [31:0]  dapb_prdata,
  output logic         dapb_pready,
  output logic         dapb_pslverr,

  // debug APB toward the cores
  output logic         tapb_psel,
  output logic         tapb_penable,
  output logic         tapb_pwrite,
  output logic [31:0]  tapb_paddr,
  output logic [31:0]  tapb_pwdata,
  output logic [3:0]   tapb_pstrb,
  output logic [2:0]   tapb_pprot,
  input  logic [31:0]  tapb_prdata,
  input  logic         tapb_pready,
  input  logic         tapb_pslverr,

  // domain enables
  output logic [7:0]   dom_invasive_en,
  output logic [7:0]   dom_noninvasive_en,
  output logic [7:0]   dom_secure_en,
  output logic [7:0]   dom_trace_en,
  output logic [31:0]  dom_cti_gate,

  // entropy source
  input  logic [31:0]  trng_data,
  input  logic         trng_valid,
  output logic         trng_ready,

  // fuses
  input  logic [255:0] fuse_key_digest,
  input  logic [63:0]  fuse_device_id,
  input  logic         fuse_valid,

  // register ring
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid
);

  // clocks and resets
  logic        core_rst_sync_n;
  logic        ring_rst_sync_n;
  logic        core_func_ready;
  logic        core_in_reset_ring;
  logic        ring_in_reset_core;
  logic        test_en;
  logic        mont_clock_request;
  logic        hash_clock_request;
  logic        seq_clock_request;
  logic        mem_clock_request;
  logic        mont_clk;
  logic        hash_clk;
  logic        seq_clk;
  logic        mem_clk;

  // mailbox and sequencer
  logic        seq_busy;
  logic        seq_clock_on;
  logic        lock_header;
  logic        lock_any;
  logic        header_valid;
  logic [7:0]  header_opcode;
  logic [15:0] header_count;
  logic [1:0]  payload_route;
  logic [5:0]  session_words;
  logic        payload_valid;
  logic [7:0]  payload_position;
  logic [31:0] payload_data;
  logic        payload_done;
  logic        response_valid;
  logic [2:0]  response_status;
  logic        response_challenge;
  logic        response_taken;
  logic [63:0] session_permissions;
  logic        read_valid;
  logic [5:0]  read_address;
  logic        read_ready;

  // hash unit
  logic         hash_cmd_valid;
  logic         hash_cmd_ready;
  logic [1:0]   hash_cmd_op;
  logic [31:0]  blob_data;
  logic         blob_valid;
  logic         blob_last;
  logic         blob_ready;
  logic         hash_done;
  logic [255:0] hash_nonce;
  logic [255:0] hash_digest;
  logic         drbg_ready;
  logic         hash_busy;

  // Montgomery array and memories
  logic             op_valid;
  logic             op_ready;
  logic [2:0]       op_code;
  logic [15:0]      op_nprime;
  logic             op_abort;
  logic             op_done;
  logic             op_flag;
  logic [15:0]      mul_cycles;
  logic             mont_busy;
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

  // registers, ring and permissions
  logic        access_request;
  logic        access_write;
  logic [4:0]  access_address;
  logic [7:0]  access_wdata;
  logic        access_ack;
  logic [7:0]  access_rdata;
  logic        access_error;
  logic        ring_lock_request;
  logic        ring_lock_ack;
  logic        ring_lock;
  logic [7:0]  mod_len;
  logic        fail_increment;
  logic [7:0]  status;
  logic [7:0]  last_status;
  logic        grant_valid;
  logic [63:0] permissions;

  // Unit clock requests
  // Each busy output already covers a request waiting at that unit. The
  // macros are only accessed by the array, so their branch follows it.
  assign mont_clock_request = mont_busy;
  assign mem_clock_request  = mont_busy;
  assign hash_clock_request = hash_busy;

  // Tie off scan outputs until the flow stitches the chains
  assign scan_out = '0;

  dau_clkrst u_clkrst (
    .core_clk           (core_clk),
    .ring_clk           (ring_clk),
    .core_rst_n         (core_rst_n),
    .ring_rst_n         (ring_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .core_rst_sync_n    (core_rst_sync_n),
    .ring_rst_sync_n    (ring_rst_sync_n),
    .core_func_ready    (core_func_ready),
    .core_in_reset_ring (core_in_reset_ring),
    .ring_in_reset_core (ring_in_reset_core),
    .test_en            (test_en),
    .mont_clock_request (mont_clock_request),
    .hash_clock_request (hash_clock_request),
    .seq_clock_request  (seq_clock_request),
    .mem_clock_request  (mem_clock_request),
    .mont_clk           (mont_clk),
    .hash_clk           (hash_clk),
    .seq_clk            (seq_clk),
    .mem_clk            (mem_clk)
  );

  dau_mailbox u_mailbox (
    .clk                (core_clk),
    .seq_clk            (seq_clk),
    .rst_n              (core_rst_sync_n),
    .test_en            (test_en),
    .mbox_req_data      (mbox_req_data),
    .mbox_req_valid     (mbox_req_valid),
    .mbox_req_ready     (mbox_req_ready),
    .mbox_rsp_data      (mbox_rsp_data),
    .mbox_rsp_valid     (mbox_rsp_valid),
    .mbox_rsp_ready     (mbox_rsp_ready),
    .seq_busy           (seq_busy),
    .seq_clock_request  (seq_clock_request),
    .seq_clock_on       (seq_clock_on),
    .lock_header        (lock_header),
    .header_valid       (header_valid),
    .header_opcode      (header_opcode),
    .header_count       (header_count),
    .payload_route      (payload_route),
    .session_words      (session_words),
    .payload_valid      (payload_valid),
    .payload_position   (payload_position),
    .payload_data       (payload_data),
    .payload_done       (payload_done),
    .response_valid     (response_valid),
    .response_status    (response_status),
    .response_challenge (response_challenge),
    .response_taken     (response_taken),
    .nonce              (hash_nonce),
    .device_id          (fuse_device_id),
    .permissions        (session_permissions),
    .blob_data          (blob_data),
    .blob_valid         (blob_valid),
    .blob_last          (blob_last),
    .blob_ready         (blob_ready),
    .read_valid         (read_valid),
    .read_address       (read_address),
    .read_ready         (read_ready),
    .host_valid         (host_valid),
    .host_ready         (host_ready),
    .host_write         (host_write),
    .host_mem           (host_mem),
    .host_addr          (host_addr),
    .host_wdata         (host_wdata)
  );

  dau_hash u_hash (
    .clk         (hash_clk),
    .rst_n       (core_rst_sync_n),
    .test_en     (test_en),
    .trng_data   (trng_data),
    .trng_valid  (trng_valid),
    .trng_ready  (trng_ready),
    .cmd_valid   (hash_cmd_valid),
    .cmd_ready   (hash_cmd_ready),
    .cmd_op      (hash_cmd_op),
    .device_id   (fuse_device_id),
    .permissions (session_permissions),
    .blob_data   (blob_data),
    .blob_valid  (blob_valid),
    .blob_last   (blob_last),
    .blob_ready  (blob_ready),
    .done        (hash_done),
    .nonce       (hash_nonce),
    .digest      (hash_digest),
    .drbg_ready  (drbg_ready),
    .busy        (hash_busy)
  );

  dau_mont #(
    .ELEMENTS (ELEMENTS)
  ) u_mont (
    .clk         (mont_clk),
    .rst_n       (core_rst_sync_n),
    .test_en     (test_en),
    .op_valid    (op_valid),
    .op_ready    (op_ready),
    .op_code     (op_code),
    .op_words    (session_words),
    .op_nprime   (op_nprime),
    .op_abort    (op_abort),
    .op_done     (op_done),
    .op_flag     (op_flag),
    .mul_cycles  (mul_cycles),
    .busy        (mont_busy),
    .host_valid  (host_valid),
    .host_ready  (host_ready),
    .host_write  (host_write),
    .host_mem    (host_mem),
    .host_addr   (host_addr),
    .host_wdata  (host_wdata),
    .host_rdata  (host_rdata),
    .host_rvalid (host_rvalid),
    .mem_ce      (mem_ce),
    .mem_we      (mem_we),
    .mem_addr    (mem_addr),
    .mem_wdata   (mem_wdata),
    .mem_rdata   (mem_rdata)
  );

  // memories, index as in the array's memory ports
  dau_sram u_mem_n (
    .mem_clk (mem_clk),
    .clk     (mont_clk),
    .rst_n   (core_rst_sync_n),
    .test_en (test_en),
    .ce      (mem_ce[0]),
    .we      (mem_we[0]),
    .addr    (mem_addr[0]),
    .wdata   (mem_wdata[0]),
    .rdata   (mem_rdata[0])
  );

  dau_sram u_mem_r2 (
    .mem_clk (mem_clk),
    .clk     (mont_clk),
    .rst_n   (core_rst_sync_n),
    .test_en (test_en),
    .ce      (mem_ce[1]),
    .we      (mem_we[1]),
    .addr    (mem_addr[1]),
    .wdata   (mem_wdata[1]),
    .rdata   (mem_rdata[1])
  );

  dau_sram u_mem_s (
    .mem_clk (mem_clk),
    .clk     (mont_clk),
    .rst_n   (core_rst_sync_n),
    .test_en (test_en),
    .ce      (mem_ce[2]),
    .we      (mem_we[2]),
    .addr    (mem_addr[2]),
    .wdata   (mem_wdata[2]),
    .rdata   (mem_rdata[2])
  );

  dau_sram u_mem_x (
    .mem_clk (mem_clk),
    .clk     (mont_clk),
    .rst_n   (core_rst_sync_n),
    .test_en (test_en),
    .ce      (mem_ce[3]),
    .we      (mem_we[3]),
    .addr    (mem_addr[3]),
    .wdata   (mem_wdata[3]),
    .rdata   (mem_rdata[3])
  );

  dau_sram u_mem_t0 (
    .mem_clk (mem_clk),
    .clk     (mont_clk),
    .rst_n   (core_rst_sync_n),
    .test_en (test_en),
    .ce      (mem_ce[4]),
    .we      (mem_we[4]),
    .addr    (mem_addr[4]),
    .wdata   (mem_wdata[4]),
    .rdata   (mem_rdata[4])
  );

  dau_sram u_mem_t1 (
    .mem_clk (mem_clk),
    .clk     (mont_clk),
    .rst_n   (core_rst_sync_n),
    .test_en (test_en),
    .ce      (mem_ce[5]),
    .we      (mem_we[5]),
    .addr    (mem_addr[5]),
    .wdata   (mem_wdata[5]),
    .rdata   (mem_rdata[5])
  );

  dau_seq u_seq (
    .clk                 (core_clk),
    .seq_clk             (seq_clk),
    .rst_n               (core_rst_sync_n),
    .test_en             (test_en),
    .clock_on            (seq_clock_on),
    .busy                (seq_busy),
    .header_valid        (header_valid),
    .header_opcode       (header_opcode),
    .header_count        (header_count),
    .payload_route       (payload_route),
    .session_words       (session_words),
    .payload_valid       (payload_valid),
    .payload_position    (payload_position),
    .payload_data        (payload_data),
    .payload_done        (payload_done),
    .response_valid      (response_valid),
    .response_status     (response_status),
    .response_challenge  (response_challenge),
    .response_taken      (response_taken),
    .session_permissions (session_permissions),
    .hash_cmd_valid      (hash_cmd_valid),
    .hash_cmd_ready      (hash_cmd_ready),
    .hash_cmd_op         (hash_cmd_op),
    .hash_done           (hash_done),
    .hash_digest         (hash_digest),
    .drbg_ready          (drbg_ready),
    .op_valid            (op_valid),
    .op_ready            (op_ready),
    .op_code             (op_code),
    .op_nprime           (op_nprime),
    .op_abort            (op_abort),
    .op_done             (op_done),
    .op_flag             (op_flag),
    .read_valid          (read_valid),
    .read_address        (read_address),
    .read_ready          (read_ready),
    .host_rdata          (host_rdata),
    .host_rvalid         (host_rvalid),
    .fuse_key_digest     (fuse_key_digest),
    .fuse_valid          (fuse_valid),
    .mod_len             (mod_len),
    .status              (status),
    .last_status         (last_status),
    .fail_increment      (fail_increment),
    .permissions         (permissions),
    .ring_lock           (ring_lock),
    .grant_valid         (grant_valid)
  );

  dau_domain u_domain (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .test_en            (test_en),
    .enable_mask_n      (core_func_ready),
    .ring_in_reset      (ring_in_reset_core),
    .grant_valid        (grant_valid),
    .grant_permissions  (session_permissions),
    .lock               (lock_header),
    .ring_lock_request  (ring_lock_request),
    .ring_lock_ack      (ring_lock_ack),
    .ring_lock          (ring_lock),
    .lock_any           (lock_any),
    .permissions        (permissions),
    .dom_invasive_en    (dom_invasive_en),
    .dom_noninvasive_en (dom_noninvasive_en),
    .dom_secure_en      (dom_secure_en),
    .dom_trace_en       (dom_trace_en),
    .dom_cti_gate       (dom_cti_gate)
  );

  dau_apb_filter u_apb_filter (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .test_en      (test_en),
    .bus_enable   (core_func_ready),
    .lock         (lock_any),
    .permissions  (permissions),
    .dapb_psel    (dapb_psel),
    .dapb_penable (dapb_penable),
    .dapb_pwrite  (dapb_pwrite),
    .dapb_paddr   (dapb_paddr),
    .dapb_pwdata  (dapb_pwdata),
    .dapb_pstrb   (dapb_pstrb),
    .dapb_pprot   (dapb_pprot),
    .dapb_prdata  (dapb_prdata),
    .dapb_pready  (dapb_pready),
    .dapb_pslverr (dapb_pslverr),
    .tapb_psel    (tapb_psel),
    .tapb_penable (tapb_penable),
    .tapb_pwrite  (tapb_pwrite),
    .tapb_paddr   (tapb_paddr),
    .tapb_pwdata  (tapb_pwdata),
    .tapb_pstrb   (tapb_pstrb),
    .tapb_pprot   (tapb_pprot),
    .tapb_prdata  (tapb_prdata),
    .tapb_pready  (tapb_pready),
    .tapb_pslverr (tapb_pslverr)
  );

  dau_ring u_ring (
    .clk               (ring_clk),
    .rst_n             (ring_rst_sync_n),
    .test_en           (test_en),
    .core_in_reset     (core_in_reset_ring),
    .ring_in_data      (ring_in_data),
    .ring_in_valid     (ring_in_valid),
    .ring_out_data     (ring_out_data),
    .ring_out_valid    (ring_out_valid),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_wdata      (access_wdata),
    .access_ack        (access_ack),
    .access_rdata      (access_rdata),
    .access_error      (access_error),
    .lock_request      (ring_lock_request),
    .lock_ack          (ring_lock_ack)
  );

  dau_regs #(
    .ELEMENTS (ELEMENTS)
  ) u_regs (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .test_en        (test_en),
    .ring_in_reset  (ring_in_reset_core),
    .access_request (access_request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_ack     (access_ack),
    .access_rdata   (access_rdata),
    .access_error   (access_error),
    .mod_len        (mod_len),
    .fail_increment (fail_increment),
    .status         (status),
    .last_status    (last_status),
    .mul_cycles     (mul_cycles),
    .permissions    (permissions)
  );

endmodule
