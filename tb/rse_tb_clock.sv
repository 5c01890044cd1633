module rse_tb_clock #(
  parameter real OFFSET_NS = 0.0
) (
  input  real  period_ns,
  output logic clk
);

  initial begin
    clk = 1'b0;
    #(OFFSET_NS);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

endmodule
