`timescale 1ns/1ps

module rse_scan_shift_tb;

  localparam int MAX_CYCLES = 32768;
  localparam real HALF_PERIOD_NS = 5.0;

  logic         clk_g4 = 1'b0;
  logic         clk_g3 = 1'b0;
  logic         clk_host = 1'b0;
  logic         pclk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         clk_rst_n = 1'b1;
  logic         core_rst_n = 1'b1;
  logic         host_rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  logic         tl_valid = 1'b0;
  logic         tl_ready;
  logic [127:0] tl_data = '0;
  logic         tl_last = 1'b0;
  logic         dl_valid = 1'b0;
  logic         dl_ready;
  logic [127:0] dl_data = '0;
  logic         cl_valid;
  logic         cl_ready = 1'b0;
  logic [63:0]  cl_data;
  logic         rate_sel = 1'b0;
  logic         rate_ack;
  logic [3:0]   axi_awid;
  logic [63:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic         axi_awvalid;
  logic         axi_awready = 1'b0;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready = 1'b0;
  logic [3:0]   axi_bid = '0;
  logic [1:0]   axi_bresp = '0;
  logic         axi_bvalid = 1'b0;
  logic         axi_bready;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  murrelet_rse dut (.*);

  logic [7:0] pattern [MAX_CYCLES];
  string      path;
  int         cycles;

  // Functional clocks stay low, so every domain runs on scan_clk through its test mux alone.
  initial begin
    if (!$value$plusargs("pattern=%s", path) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan: FAIL +pattern and +cycles are needed");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("scan: FAIL %0d cycles, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(path, pattern, 0, cycles - 1);

    #(4 * HALF_PERIOD_NS);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #(HALF_PERIOD_NS);
      scan_clk = 1'b1;
      #(HALF_PERIOD_NS);
      scan_clk = 1'b0;
      $display("scan: %0d %b", cycle, scan_out);
    end
    $display("scan end: %0d cycles", cycles);
    $finish;
  end

endmodule
