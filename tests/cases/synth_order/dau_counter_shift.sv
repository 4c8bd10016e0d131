// Name counter shift for synthesis order runs
module dau_counter_shift #(
  parameter int ROUNDS = 2
) (
  input  logic [31:0] data_in,
  output logic [31:0] data_out
);

  logic [31:0] value [ROUNDS + 1];

  assign value[0] = data_in;

  for (genvar round = 0; round < ROUNDS; round++) begin : g_round
    assign value[round + 1] = (value[round] ^ {value[round][24:0], value[round][31:25]})
                              + (value[round] & {value[round][18:0], value[round][31:19]});
  end

  assign data_out = value[ROUNDS];

endmodule
