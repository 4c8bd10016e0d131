// Montgomery processing element
module dau_mont_pe (
  input  logic        clk,
  input  logic        test_en,
  input  logic        operand_en,
  input  logic        product_en,
  input  logic        sum_en,
  input  logic [15:0] a,
  input  logic [15:0] q,
  input  logic [15:0] b,
  input  logic [15:0] n,
  input  logic [15:0] t,
  output logic [32:0] x
);

  logic        operand_clk;
  logic        product_clk;
  logic        sum_clk;
  logic [15:0] a_q;
  logic [15:0] q_q;
  logic [15:0] b_q;
  logic [15:0] n_q;
  logic [15:0] t_q;
  logic [63:0] ab_t;
  logic [63:0] qn;
  logic [32:0] save_sum;
  logic [32:0] save_carry;

  // Gate each register bank
  dau_icg u_operand_gate (
    .clk    (clk),
    .enable (operand_en),
    .test_en(test_en),
    .gclk   (operand_clk)
  );

  dau_icg u_product_gate (
    .clk    (clk),
    .enable (product_en),
    .test_en(test_en),
    .gclk   (product_clk)
  );

  dau_icg u_sum_gate (
    .clk    (clk),
    .enable (sum_en),
    .test_en(test_en),
    .gclk   (sum_clk)
  );

  // Hold the operands between slots
  always_ff @(posedge operand_clk) begin
    a_q <= a;
    q_q <= q;
    b_q <= b;
    n_q <= n;
    t_q <= t;
  end

  // Multiply and add in carry-save form, reducing 17 rows to 2 in six
  // levels of 3:2 compressors. Every row is below 2^32 because their sum is,
  // so 32 bits hold each row exactly.
  function automatic logic [31:0] sum3(input logic [31:0] row0,
                                       input logic [31:0] row1,
                                       input logic [31:0] row2);
    sum3 = row0 ^ row1 ^ row2;
  endfunction

  function automatic logic [31:0] carry3(input logic [31:0] row0,
                                         input logic [31:0] row1,
                                         input logic [31:0] row2);
    carry3 = ((row0 & row1) | (row0 & row2) | (row1 & row2)) << 1;
  endfunction

  function automatic logic [63:0] multiply_add(input logic [15:0] multiplicand,
                                               input logic [15:0] multiplier,
                                               input logic [15:0] addend);
    logic [31:0] rows [17];
    logic [31:0] level1 [12];
    logic [31:0] level2 [8];
    logic [31:0] level3 [6];
    logic [31:0] level4 [4];
    logic [31:0] level5 [3];
    for (int i = 0; i < 16; i++) begin
      rows[i] = {16'd0, multiplicand & {16{multiplier[i]}}} << i;
    end
    rows[16] = {16'd0, addend};
    for (int i = 0; i < 5; i++) begin
      level1[2 * i]     = sum3(rows[3 * i], rows[3 * i + 1], rows[3 * i + 2]);
      level1[2 * i + 1] = carry3(rows[3 * i], rows[3 * i + 1], rows[3 * i + 2]);
    end
    level1[10] = rows[15];
    level1[11] = rows[16];
    for (int i = 0; i < 4; i++) begin
      level2[2 * i]     = sum3(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
      level2[2 * i + 1] = carry3(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
    end
    for (int i = 0; i < 2; i++) begin
      level3[2 * i]     = sum3(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
      level3[2 * i + 1] = carry3(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int i = 0; i < 2; i++) begin
      level4[2 * i]     = sum3(level3[3 * i], level3[3 * i + 1], level3[3 * i + 2]);
      level4[2 * i + 1] = carry3(level3[3 * i], level3[3 * i + 1], level3[3 * i + 2]);
    end
    level5[0] = sum3(level4[0], level4[1], level4[2]);
    level5[1] = carry3(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    multiply_add = {carry3(level5[0], level5[1], level5[2]), sum3(level5[0], level5[1], level5[2])};
  endfunction

  always_ff @(posedge product_clk) begin
    ab_t <= multiply_add(a_q, b_q, t_q);
    qn   <= multiply_add(q_q, n_q, 16'd0);
  end

  // Add two rows through a Kogge-Stone carry network
  function automatic logic [32:0] add_prefix(input logic [32:0] left,
                                             input logic [32:0] right);
    logic [32:0] carries;
    logic [32:0] spans;
    carries = left & right;
    spans   = left ^ right;
    for (int distance = 1; distance < 33; distance = 2 * distance) begin
      for (int i = 32; i >= distance; i--) begin
        carries[i] = carries[i] | (spans[i] & carries[i - distance]);
        spans[i]   = spans[i] & spans[i - distance];
      end
    end
    add_prefix = left ^ right ^ {carries[31:0], 1'b0};
  endfunction

  // Compress the four product halves to two rows
  always_comb begin
    logic [32:0] row0;
    logic [32:0] row1;
    logic [32:0] row2;
    logic [32:0] row3;
    logic [32:0] partial_sum;
    logic [32:0] partial_carry;
    row0          = {1'b0, ab_t[31:0]};
    row1          = {1'b0, ab_t[63:32]};
    row2          = {1'b0, qn[31:0]};
    row3          = {1'b0, qn[63:32]};
    partial_sum   = row0 ^ row1 ^ row2;
    partial_carry = ((row0 & row1) | (row0 & row2) | (row1 & row2)) << 1;
    save_sum      = partial_sum ^ partial_carry ^ row3;
    save_carry    = ((partial_sum & partial_carry) | (partial_sum & row3) |
                     (partial_carry & row3)) << 1;
  end

  // Resolve both products and add them
  always_ff @(posedge sum_clk) begin
    x <= add_prefix(save_sum, save_carry);
  end

endmodule
