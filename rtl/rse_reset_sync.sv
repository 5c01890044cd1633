module rse_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic hold,
  output logic rst,
  output logic port_rst
);

  logic [STAGES-1:0] released;
  // A copy of the last stage that gates only the ready and valid ports, so
  // that their paths do not pass the buffer tree of the internal reset. It
  // follows the last stage's rule on its own state, so it equals that stage
  // at every edge and synthesis keeps it as a flop of its own.
  logic port_released;

  // hold only delays the release; it never asserts a reset that has ended
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= '0;
      port_released <= 1'b0;
    end else begin
      released[0] <= 1'b1;
      for (int i = 1; i < STAGES - 1; i++) begin
        released[i] <= released[i-1];
      end
      released[STAGES-1] <= released[STAGES-2] & (released[STAGES-1] | !hold);
      port_released <= released[STAGES-2] & (port_released | !hold);
    end
  end

  assign rst = !released[STAGES-1];
  assign port_rst = !port_released;

  // the port copy never differs from the last stage
  assert property (@(posedge clk) disable iff (!rst_n) port_released == released[STAGES-1]);

endmodule
