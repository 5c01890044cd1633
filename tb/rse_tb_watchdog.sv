module rse_tb_watchdog (
  input logic clk_g4,
  input logic started,
  input logic tl_valid,
  input logic tl_ready,
  input logic dl_valid,
  input logic dl_ready
);
  import rse_tb_pkg::*;

  localparam int STALL_LIMIT = 10000;

  int      tl_waiting = 0;
  int      dl_waiting = 0;
  int      tl_longest = 0;
  realtime run_limit_ns = 2000000.0;

  always begin
    @(negedge clk_g4);
    #0.01;
    if (started) begin
      tl_waiting = tl_valid && !tl_ready ? tl_waiting + 1 : 0;
      dl_waiting = dl_valid && !dl_ready ? dl_waiting + 1 : 0;
      if (tl_waiting > tl_longest)
        tl_longest = tl_waiting;
    end
    if (tl_waiting == STALL_LIMIT)
      fail($sformatf("tl_ready low for %0d cycles with a beat waiting", STALL_LIMIT));
    if (dl_waiting == STALL_LIMIT)
      fail($sformatf("dl_ready low for %0d cycles with a descriptor waiting", STALL_LIMIT));
    if ($realtime > run_limit_ns) begin
      fail($sformatf("run exceeded its time limit of %0.0f ns", run_limit_ns));
      $display("BENCH FAIL run stopped by the watchdog");
      $finish;
    end
    if (failures > 40) begin
      $display("BENCH FAIL run stopped after %0d failures", failures);
      $finish;
    end
  end

endmodule
