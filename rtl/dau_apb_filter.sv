// Debug APB filter
module dau_apb_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        bus_enable,
  input  logic        lock,
  input  logic [63:0] permissions,

  input  logic        dapb_psel,
  input  logic        dapb_penable,
  input  logic        dapb_pwrite,
  input  logic [31:0] dapb_paddr,
  input  logic [31:0] dapb_pwdata,
  input  logic [3:0]  dapb_pstrb,
  input  logic [2:0]  dapb_pprot,
  output logic [31:0] dapb_prdata,
  output logic        dapb_pready,
  output logic        dapb_pslverr,

  output logic        tapb_psel,
  output logic        tapb_penable,
  output logic        tapb_pwrite,
  output logic [31:0] tapb_paddr,
  output logic [31:0] tapb_pwdata,
  output logic [3:0]  tapb_pstrb,
  output logic [2:0]  tapb_pprot,
  input  logic [31:0] tapb_prdata,
  input  logic        tapb_pready,
  input  logic        tapb_pslverr
);

  logic        capture;
  logic        west_clk;
  logic        request_valid;
  logic        request_owned;
  logic        west_pwrite;
  logic [31:0] west_paddr;
  logic [31:0] west_pwdata;
  logic [3:0]  west_pstrb;
  logic [2:0]  west_pprot;
  logic        west_allowed;
  logic        forward;
  logic        block;
  logic        east_clk;
  logic        east_psel;
  logic        east_penable;
  logic        east_denied;
  logic        complete;
  logic        control_enable;
  logic        control_clk;
  logic        response_enable;
  logic        response_clk;
  logic        response_error;
  logic        response_ready;
  logic [31:0] response_data;

  // Take a debugger access not yet owned
  // Capturing on PSEL rather than on the setup phase also picks up an access
  // that was already waiting in its access phase when a reset ended.
  assign capture = dapb_psel & ~request_owned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_owned <= 1'b0;
    end else begin
      request_valid <= capture;
      request_owned <= capture | (request_owned & ~(response_ready & dapb_penable));
    end
  end

  // West request register
  dau_icg u_west_icg (
    .clk    (clk),
    .enable (capture),
    .test_en(test_en),
    .gclk   (west_clk)
  );

  always_ff @(posedge west_clk) begin
    west_pwrite <= dapb_pwrite;
    west_paddr  <= dapb_paddr;
    west_pwdata <= dapb_pwdata;
    west_pstrb  <= dapb_pstrb;
    west_pprot  <= dapb_pprot;
  end

  // Check the domain permissions
  assign west_allowed = allowed(permissions, west_paddr[15:13], west_pwrite, west_pprot[1]);
  assign forward      = request_valid & west_allowed;
  assign block        = request_valid & ~west_allowed;

  // East request register
  dau_icg u_east_icg (
    .clk    (clk),
    .enable (forward),
    .test_en(test_en),
    .gclk   (east_clk)
  );

  always_ff @(posedge east_clk or negedge rst_n) begin
    if (!rst_n) begin
      tapb_pwrite <= 1'b0;
      tapb_paddr  <= '0;
      tapb_pwdata <= '0;
      tapb_pstrb  <= '0;
      tapb_pprot  <= '0;
    end else begin
      tapb_pwrite <= west_pwrite;
      tapb_paddr  <= west_paddr;
      tapb_pwdata <= west_pwdata;
      tapb_pstrb  <= west_pstrb;
      tapb_pprot  <= west_pprot;
    end
  end

  // East transfer control
  assign complete       = east_penable & tapb_pready;
  assign control_enable = request_valid | east_psel | response_ready;

  dau_icg u_control_icg (
    .clk    (clk),
    .enable (control_enable),
    .test_en(test_en),
    .gclk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      east_psel    <= 1'b0;
      east_penable <= 1'b0;
    end else if (forward) begin
      east_psel    <= 1'b1;
      east_penable <= 1'b0;
    end else if (complete) begin
      east_psel    <= 1'b0;
      east_penable <= 1'b0;
    end else if (east_psel) begin
      east_penable <= 1'b1;
    end
  end

  // Note a lock from the cycle that forwards a transfer until its completion
  // Only a lock ends a forwarded transfer in an error. A new grant that no
  // longer allows it does not, since the permissions are read when the
  // request is registered.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      east_denied <= 1'b0;
    end else if (forward) begin
      east_denied <= lock;
    end else if (east_psel && lock) begin
      east_denied <= 1'b1;
    end
  end

  // Response register by the west outputs
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_ready <= 1'b0;
      response_error <= 1'b0;
    end else if (block) begin
      response_ready <= 1'b1;
      response_error <= 1'b1;
    end else if (complete) begin
      response_ready <= 1'b1;
      response_error <= tapb_pslverr | east_denied | lock;
    end else begin
      response_ready <= 1'b0;
      response_error <= 1'b0;
    end
  end

  assign response_enable = block | complete;

  dau_icg u_response_icg (
    .clk    (clk),
    .enable (response_enable),
    .test_en(test_en),
    .gclk   (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_data <= '0;
    end else if (block || east_denied || lock) begin
      response_data <= '0;
    end else begin
      response_data <= tapb_prdata;
    end
  end

  // Outputs
  assign tapb_psel    = east_psel & bus_enable;
  assign tapb_penable = east_penable & bus_enable;
  assign dapb_pready  = response_ready & bus_enable;
  assign dapb_pslverr = response_error;
  assign dapb_prdata  = response_data;

  function automatic logic allowed(
    input logic [63:0] grant,
    input logic [2:0]  domain,
    input logic        write,
    input logic        nonsecure
  );
    logic [2:0] bits;
    bits = grant[8*domain +: 3];
    allowed = (write ? bits[0] : bits[1]) & (nonsecure | bits[2]);
  endfunction

endmodule
