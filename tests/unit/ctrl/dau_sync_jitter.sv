// Synchronizer with metastability delay
module dau_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1;
  logic last_d;

  // Let an input that changed during the last period resolve one edge late at random
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      q      <= RESET_VALUE;
      last_d <= d;
    end else begin
      last_d <= d;
      if (d != last_d && $urandom_range(1, 0) == 1) begin
        stage1 <= stage1;
      end else begin
        stage1 <= d;
      end
      q <= stage1;
    end
  end

endmodule
