// Round adder
module dau_add32 #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] x,
  input  logic [WIDTH-1:0] y,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry,
  output logic [WIDTH-1:0] propagate
);

  // Build a Sklansky prefix tree by halving. Each half is an instance of its
  // own, which synthesis keeps as a module, so the tree keeps its log depth.
  // Mapped as one module, the adder came out as a 15-level chain because its
  // inputs appear to arrive at the start of the cycle. A half returns the bit
  // sums x ^ y on sum, and the group carry and propagate of bits i down to 0
  // on carry and propagate. Only the full-width instance adds the carries in.
  if (WIDTH == 1) begin : g_bit
    assign sum = x ^ y;
    assign carry = x & y;
    assign propagate = x ^ y;
  end else begin : g_halves
    localparam int HALF = WIDTH / 2;

    logic [HALF-1:0] low_sum;
    logic [HALF-1:0] low_carry;
    logic [HALF-1:0] low_propagate;
    logic [HALF-1:0] high_sum;
    logic [HALF-1:0] high_carry;
    logic [HALF-1:0] high_propagate;

    dau_add32 #(
      .WIDTH(HALF)
    ) u_low (
      .x        (x[HALF-1:0]),
      .y        (y[HALF-1:0]),
      .sum      (low_sum),
      .carry    (low_carry),
      .propagate(low_propagate)
    );

    dau_add32 #(
      .WIDTH(HALF)
    ) u_high (
      .x        (x[WIDTH-1:HALF]),
      .y        (y[WIDTH-1:HALF]),
      .sum      (high_sum),
      .carry    (high_carry),
      .propagate(high_propagate)
    );

    // Carry the low half's group terms into the high half
    assign carry = {high_carry | (high_propagate & {HALF{low_carry[HALF-1]}}), low_carry};

    if (WIDTH == 32) begin : g_full
      assign sum = {high_sum, low_sum} ^ {carry[WIDTH-2:0], 1'b0};
      // Nothing combines the full width further
      assign propagate = '0;
    end else begin : g_part
      assign sum = {high_sum, low_sum};
      assign propagate = {high_propagate & {HALF{low_propagate[HALF-1]}}, low_propagate};
    end
  end

endmodule
