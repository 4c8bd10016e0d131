// Round adder
module dau_add32 (
  input  logic [31:0] x,
  input  logic [31:0] y,
  output logic [31:0] sum
);

  assign sum = x + y;

endmodule
