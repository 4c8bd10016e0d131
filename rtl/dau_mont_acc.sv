// Word accumulator and column-carry loop
module dau_mont_acc #(
  parameter int ELEMENTS = 4
) (
  input  logic                         clk,
  input  logic                         test_en,
  input  logic                         sum_en,
  input  logic                         word_en,
  input  logic                         first,
  input  logic [ELEMENTS-1:0][32:0]    x,
  output logic [16*ELEMENTS-1:0]       word,
  output logic [16:0]                  carry
);

  localparam int WORD_BITS = 16 * ELEMENTS;
  localparam int SUM_BITS  = WORD_BITS + 17;

  logic                     sum_clk;
  logic                     word_clk;
  logic [SUM_BITS-1:0]      sum_next;
  logic [SUM_BITS-1:0]      sum;
  logic [16:0]              carry_in;
  logic [17:0]              low;
  logic [SUM_BITS-18:0]     high;
  logic [SUM_BITS-18:0]     high_plus;
  logic [SUM_BITS-18:0]     high_sel;

  // Gate the sum and word registers
  dau_icg u_sum_gate (
    .clk    (clk),
    .enable (sum_en),
    .test_en(test_en),
    .gclk   (sum_clk)
  );

  dau_icg u_word_gate (
    .clk    (clk),
    .enable (word_en),
    .test_en(test_en),
    .gclk   (word_clk)
  );

  // Compress the overlapping element sums
  always_comb begin
    sum_next = '0;
    for (int k = 0; k < ELEMENTS; k++) begin
      sum_next = sum_next + (SUM_BITS'(x[k]) << (16 * k));
    end
  end

  always_ff @(posedge sum_clk) begin
    sum <= sum_next;
  end

  // Add the carry at the low end and select the upper bits
  assign carry_in  = first ? 17'd0 : carry;
  assign low       = {1'b0, sum[16:0]} + {1'b0, carry_in};
  assign high      = sum[SUM_BITS-1:17];
  assign high_plus = high + 1'b1;
  assign high_sel  = low[17] ? high_plus : high;

  always_ff @(posedge word_clk) begin
    word  <= {high_sel[WORD_BITS-18:0], low[16:0]};
    carry <= high_sel[SUM_BITS-18:WORD_BITS-17];
  end

endmodule
