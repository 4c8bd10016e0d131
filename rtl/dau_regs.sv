// Register file
module dau_regs #(
  parameter int ELEMENTS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        ring_in_reset,

  // register access from the ring node, four-phase
  input  logic        access_request,
  input  logic        access_write,
  input  logic [4:0]  access_address,
  input  logic [7:0]  access_wdata,
  output logic        access_ack,
  output logic [7:0]  access_rdata,
  output logic        access_error,

  // register contents and status
  output logic [7:0]  mod_len,
  input  logic        fail_increment,
  input  logic [7:0]  status,
  input  logic [7:0]  last_status,
  input  logic [15:0] mul_cycles,
  input  logic [63:0] permissions
);

  localparam logic [4:0] CAPABILITY    = 5'h00;
  localparam logic [4:0] CONTROL       = 5'h01;
  localparam logic [4:0] STATUS        = 5'h02;
  localparam logic [4:0] MOD_LEN       = 5'h03;
  localparam logic [4:0] FAIL_COUNT    = 5'h04;
  localparam logic [4:0] LAST_STATUS   = 5'h05;
  localparam logic [4:0] MUL_CYCLES_LO = 5'h06;
  localparam logic [4:0] MUL_CYCLES_HI = 5'h07;

  localparam logic [7:0] CAPABILITY_VALUE = 8'(ELEMENTS);

  logic       request_sync;
  logic       hold;
  logic       perform;
  logic       write;
  logic       read;
  logic       grant_address;
  logic [7:0] read_value;
  logic       read_error;
  logic       write_error;
  logic       bank_enable;
  logic       bank_clk;
  logic       response_clk;
  logic [7:0] fail_count;
  logic [7:0] mul_cycles_hi;

  // Synchronize the ring request
  // Its reset value reads as busy, so a request still high from before a
  // core reset is not performed again after it.
  dau_sync #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (access_request),
    .q    (request_sync)
  );

  // Block the handshake across a ring reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b1;
    end else if (ring_in_reset) begin
      hold <= 1'b1;
    end else if (!request_sync) begin
      hold <= 1'b0;
    end
  end

  assign perform = request_sync & ~access_ack & ~hold & ~ring_in_reset;

  // Acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_ack <= 1'b0;
    end else if (ring_in_reset || hold) begin
      access_ack <= 1'b0;
    end else if (perform) begin
      access_ack <= 1'b1;
    end else if (!request_sync) begin
      access_ack <= 1'b0;
    end
  end

  // Decode the access
  assign write         = perform & access_write;
  assign read          = perform & ~access_write;
  assign grant_address = access_address[4:3] == 2'b01;

  always_comb begin
    read_value = 8'h00;
    read_error = 1'b0;
    if (grant_address) begin
      read_value = permissions[8*access_address[2:0] +: 8];
    end else begin
      case (access_address)
        CAPABILITY:    read_value = CAPABILITY_VALUE;
        CONTROL:       read_value = 8'h00;
        STATUS:        read_value = status;
        MOD_LEN:       read_value = mod_len;
        FAIL_COUNT:    read_value = fail_count;
        LAST_STATUS:   read_value = last_status;
        MUL_CYCLES_LO: read_value = mul_cycles[7:0];
        MUL_CYCLES_HI: read_value = mul_cycles_hi;
        default:       read_error = 1'b1;
      endcase
    end
  end

  assign write_error = access_address != CONTROL && access_address != MOD_LEN && access_address != FAIL_COUNT;

  // Register bank
  assign bank_enable = perform | fail_increment;

  dau_icg u_bank_icg (
    .clk    (clk),
    .enable (bank_enable),
    .test_en(test_en),
    .gclk   (bank_clk)
  );

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      mod_len <= 8'h30;
    end else if (write && access_address == MOD_LEN) begin
      mod_len <= access_wdata;
    end
  end

  // Count failures, a ring write wins
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_count <= 8'h00;
    end else if (write && access_address == FAIL_COUNT) begin
      fail_count <= 8'h00;
    end else if (fail_increment && fail_count != 8'hff) begin
      fail_count <= fail_count + 8'd1;
    end
  end

  // Capture the high byte on a read of the low byte
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_cycles_hi <= 8'h00;
    end else if (read && access_address == MUL_CYCLES_LO) begin
      mul_cycles_hi <= mul_cycles[15:8];
    end
  end

  // Response payload
  // No reset here, so a core reset never changes a value that the ring
  // node may be capturing.
  dau_icg u_response_icg (
    .clk    (clk),
    .enable (perform),
    .test_en(test_en),
    .gclk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (access_write) begin
      access_rdata <= access_wdata;
      access_error <= write_error;
    end else begin
      access_rdata <= read_value;
      access_error <= read_error;
    end
  end

endmodule
