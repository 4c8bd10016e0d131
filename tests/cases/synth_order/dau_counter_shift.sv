// Name counter shift for synthesis order runs
module dau_counter_shift #(
  parameter int ROUNDS = 2
) (
  input  logic [31:0] data_in,
  output logic [31:0] data_out
);

  logic [31:0] value [ROUNDS + 1];

  assign value[0] = data_in;

  // Select bit by bit in processes, so that the canonicalize step also draws names
  for (genvar round = 0; round < ROUNDS; round++) begin : g_round
    logic [31:0] mixed;

    always_comb begin
      for (int index = 0; index < 32; index++) begin
        if (value[round][(index + 7) % 32]) begin
          mixed[index] = value[round][index] ^ value[round][(index + 13) % 32];
        end else begin
          mixed[index] = value[round][index] & value[round][(index + 19) % 32];
        end
      end
    end

    assign value[round + 1] = mixed + {mixed[24:0], mixed[31:25]};
  end

  assign data_out = value[ROUNDS];

endmodule
