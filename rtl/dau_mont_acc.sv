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
  logic [2:0][SUM_BITS-1:0] rows;
  logic [SUM_BITS-1:0]      save_sum;
  logic [SUM_BITS-1:0]      save_carry;
  logic [SUM_BITS-1:0]      sum_next;
  logic [SUM_BITS-1:0]      sum;
  logic [16:0]              carry_in;
  logic [16:0]              low_carries;
  logic [16:0]              low;
  logic                     low_out;
  logic [WORD_BITS-1:0]     high;
  logic [WORD_BITS-1:0]     high_ones;
  logic [WORD_BITS-1:0]     high_sel;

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

  // Add two vectors through a Kogge-Stone carry network
  function automatic logic [SUM_BITS-1:0] add_prefix(input logic [SUM_BITS-1:0] left,
                                                     input logic [SUM_BITS-1:0] right);
    logic [SUM_BITS-1:0] carries;
    logic [SUM_BITS-1:0] spans;
    carries = left & right;
    spans   = left ^ right;
    for (int distance = 1; distance < SUM_BITS; distance = 2 * distance) begin
      for (int i = SUM_BITS - 1; i >= distance; i--) begin
        carries[i] = carries[i] | (spans[i] & carries[i - distance]);
        spans[i]   = spans[i] & spans[i - distance];
      end
    end
    add_prefix = left ^ right ^ {carries[SUM_BITS-2:0], 1'b0};
  endfunction

  // Spread the elements over three rows that do not overlap
  always_comb begin
    rows = '0;
    for (int k = 0; k < ELEMENTS; k++) begin
      rows[k % 3] = rows[k % 3] | (SUM_BITS'(x[k]) << (16 * k));
    end
  end

  // Compress the overlapping element sums
  assign save_sum   = rows[0] ^ rows[1] ^ rows[2];
  assign save_carry = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
  assign sum_next   = add_prefix(save_sum, save_carry);

  always_ff @(posedge sum_clk) begin
    sum <= sum_next;
  end

  // Add the carry at the low end
  assign carry_in = carry & {17{!first}};

  always_comb begin
    logic [16:0] spans;
    low_carries = sum[16:0] & carry_in;
    spans       = sum[16:0] ^ carry_in;
    for (int distance = 1; distance < 17; distance = 2 * distance) begin
      for (int i = 16; i >= distance; i--) begin
        low_carries[i] = low_carries[i] | (spans[i] & low_carries[i - distance]);
        spans[i]       = spans[i] & spans[i - distance];
      end
    end
  end

  assign low     = sum[16:0] ^ carry_in ^ {low_carries[15:0], 1'b0};
  assign low_out = low_carries[16];

  // Find the upper bits that an incoming carry would flip
  assign high = sum[SUM_BITS-1:17];

  always_comb begin
    high_ones = {high[WORD_BITS-2:0], 1'b1};
    for (int distance = 1; distance < WORD_BITS; distance = 2 * distance) begin
      for (int i = WORD_BITS - 1; i >= distance; i--) begin
        high_ones[i] = high_ones[i] & high_ones[i - distance];
      end
    end
  end

  // Select the upper bits by the low carry
  assign high_sel = high ^ (high_ones & {WORD_BITS{low_out}});

  always_ff @(posedge word_clk) begin
    word  <= {high_sel[WORD_BITS-18:0], low};
    carry <= high_sel[WORD_BITS-1:WORD_BITS-17];
  end

endmodule
