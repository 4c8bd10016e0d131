// Host port invariant of the Montgomery array
module dau_mont_host_ready #(
  parameter int ELEMENTS = 4
) (
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             op_valid,
  input  logic [2:0]       op_code,
  input  logic [5:0]       op_words,
  input  logic [15:0]      op_nprime,
  input  logic             op_abort,
  input  logic             host_valid,
  input  logic             host_write,
  input  logic [2:0]       host_mem,
  input  logic [5:0]       host_addr,
  input  logic [63:0]      host_wdata,
  input  logic [5:0][63:0] mem_rdata
);

  // Controller states and the compare code, as encoded in dau_mont
  localparam logic [2:0] IDLE      = 3'd0;
  localparam logic [2:0] ROWS      = 3'd2;
  localparam logic [2:0] PASS_A    = 3'd4;
  localparam logic [2:0] PASS_B    = 3'd5;
  localparam logic [2:0] COMPARE   = 3'd6;
  localparam logic [2:0] FINISH    = 3'd7;
  localparam logic [2:0] OP_CMP_SN = 3'd4;

  logic clk;
  logic start;

  formal_clock u_clock (
    .clk  (clk),
    .start(start)
  );

  dau_mont #(
    .ELEMENTS(ELEMENTS)
  ) u_mont (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_en    (test_en),
    .op_valid   (op_valid),
    .op_ready   (),
    .op_code    (op_code),
    .op_words   (op_words),
    .op_nprime  (op_nprime),
    .op_abort   (op_abort),
    .op_done    (),
    .op_flag    (),
    .mul_cycles (),
    .busy       (),
    .host_valid (host_valid),
    .host_ready (),
    .host_write (host_write),
    .host_mem   (host_mem),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_rdata (),
    .host_rvalid(),
    .mem_ce     (),
    .mem_we     (),
    .mem_addr   (),
    .mem_wdata  (),
    .mem_rdata  (mem_rdata)
  );

  // Start in reset
  always_comb begin
    if (start) begin
      assume (!rst_n);
    end
  end

  // Hold functional mode
  always_comb begin
    assume (!test_en);
  end

  // Note a finished multiply
  logic multiply_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_done <= 1'b0;
    end else if (u_mont.final_write) begin
      multiply_done <= 1'b1;
    end
  end

  // Show that the host port, a T write and a compare are reached
  always_comb begin
    if (rst_n) begin
      cover (u_mont.host_ready);
      cover (u_mont.write_event && (u_mont.write_word < u_mont.words));
      cover (u_mont.op_done && (u_mont.code == OP_CMP_SN));
    end
  end

  // Show a result write and the host port after a multiply. A multiply
  // takes over 100 cycles with three elements, too deep to cover there.
  generate
    if (ELEMENTS == 4) begin : g_cover4
      always_comb begin
        if (rst_n) begin
          cover (u_mont.sub_p[3] && u_mont.sub_write_p[3]);
          cover (u_mont.host_ready && multiply_done);
        end
      end
    end
  endgenerate

  // Strengthen the induction
  always_comb begin
    if (rst_n) begin
      assert (!u_mont.op_ready || (u_mont.state == IDLE));
      assert (!u_mont.host_ready || (u_mont.state == IDLE));
      assert ((u_mont.code != OP_CMP_SN) || (u_mont.state == IDLE) ||
              (u_mont.state == COMPARE) || (u_mont.state == FINISH));
      assert ((u_mont.state != COMPARE) || (u_mont.code == OP_CMP_SN));
      assert ((u_mont.state != ROWS) || (u_mont.slot <= u_mont.slot_last));
      assert (!((u_mont.state == PASS_A) || (u_mont.state == PASS_B) || (u_mont.state == COMPARE)) ||
              (u_mont.slot <= u_mont.words - 6'd1));
    end
  end

  // Tie the row length to the word count during an operation
  generate
    if (ELEMENTS == 4) begin : g_length4
      always_comb begin
        if (rst_n && (u_mont.state != IDLE)) begin
          assert (u_mont.slot_last == (u_mont.words[0] ? u_mont.words : u_mont.words - 6'd1));
        end
      end
    end else begin : g_length3
      always_comb begin
        if (rst_n && (u_mont.state != IDLE)) begin
          assert (u_mont.slot_last == ((u_mont.words <= 6'd18) ? 6'd23 :
                                       (u_mont.words <= 6'd24) ? 6'd31 :
                                       (u_mont.words <= 6'd30) ? 6'd39 :
                                       (u_mont.words <= 6'd36) ? 6'd47 :
                                       (u_mont.words <= 6'd42) ? 6'd55 : 6'd63));
        end
      end
    end
  endgenerate

  // Check that no array write is due while host_ready is high
  always_comb begin
    assert (!(rst_n && u_mont.host_ready &&
              ((u_mont.write_event && (u_mont.write_word < u_mont.words)) ||
               (u_mont.sub_p[3] && u_mont.sub_write_p[3]))));
  end

endmodule
