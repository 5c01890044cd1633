module rse_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic hold,
  output logic rst
);

  logic [STAGES-1:0] released;

  // hold only delays the release; it never asserts a reset that has ended
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= '0;
    end else begin
      released[0] <= 1'b1;
      for (int i = 1; i < STAGES - 1; i++) begin
        released[i] <= released[i-1];
      end
      released[STAGES-1] <= released[STAGES-2] & (released[STAGES-1] | !hold);
    end
  end

  assign rst = !released[STAGES-1];

endmodule
