`timescale 1ps/1ps

// the gate netlist sits one level down, in the wrapper of scripts/netlist_sim.py
`ifdef XCHECK_NETLIST
`define XCHECK_DESIGN dut.u_netlist
`else
`define XCHECK_DESIGN dut
`endif

module xcheck_tb;

  localparam int RESET_START  = 200;
  localparam int CORE_RESET   = 20000;
  localparam int APB_RESET    = 40000;
  localparam int CORE_CYCLES  = 4000;
  localparam int READY_CYCLES = 2000;
  localparam int APB_TIMEOUT  = 1000;
  localparam int PRINT_LIMIT  = 20;
  localparam int ERROR_LIMIT  = 4000;
  localparam int WATCHDOG     = 100_000_000;

  localparam logic [11:0] ADDRESS_ID     = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;

  logic         tl_valid;
  logic         tl_ready;
  logic [127:0] tl_data;
  logic         tl_last;
  logic         dl_valid;
  logic         dl_ready;
  logic [127:0] dl_data;
  logic         cl_valid;
  logic         cl_ready;
  logic [63:0]  cl_data;
  logic         rate_sel;
  logic         rate_ack;
  logic [3:0]   axi_awid;
  logic [63:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         clk_g4;
  logic         clk_g3;
  logic         clk_host;
  logic         pclk;
  logic         scan_clk;
  logic         clk_rst_n;
  logic         core_rst_n;
  logic         host_rst_n;
  logic         presetn;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  murrelet_rse dut (.*);

  // clocks
  // The start offsets keep edges of unrelated clocks apart, so no sample races another domain.
  initial begin
    clk_g4 = 1'b0;
    forever #500 clk_g4 = !clk_g4;
  end

  initial begin
    clk_g3 = 1'b0;
    #130;
    forever #1000 clk_g3 = !clk_g3;
  end

  initial begin
    clk_host = 1'b0;
    #270;
    forever #625 clk_host = !clk_host;
  end

  initial begin
    pclk = 1'b0;
    #410;
    forever #5000 pclk = !pclk;
  end

  initial begin
    scan_clk = 1'b0;
    #2350;
    forever #5000 scan_clk = !scan_clk;
  end

  // idle inputs
  initial begin
    tl_valid    = 1'b0;
    tl_data     = '0;
    tl_last     = 1'b0;
    dl_valid    = 1'b0;
    dl_data     = '0;
    cl_ready    = 1'b1;
    rate_sel    = 1'b0;
    axi_awready = 1'b1;
    axi_wready  = 1'b1;
    axi_bid     = '0;
    axi_bresp   = '0;
    axi_bvalid  = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
  end

  // resets
  // Every reset is driven high at time 0 and falls a little later, so that each asynchronous
  // reset sees a real negative edge rather than a value set before its process waits.
  logic reset_started;
  logic core_held;
  logic host_held;
  logic apb_held;
  logic core_released;
  logic host_released;
  logic apb_released;

  initial begin
    reset_started = 1'b0;
    clk_rst_n     = 1'b1;
    core_rst_n    = 1'b1;
    host_rst_n    = 1'b1;
    presetn       = 1'b1;

    #RESET_START;
    reset_started = 1'b1;
    clk_rst_n     = 1'b0;
    core_rst_n    = 1'b0;
    host_rst_n    = 1'b0;
    presetn       = 1'b0;

    #1;
    core_low("assertion");
    host_low("assertion");
    apb_low("assertion");

    #(CORE_RESET - 1);
    clk_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;

    #(APB_RESET - CORE_RESET);
    presetn = 1'b1;
  end

  assign core_held = reset_started && !(clk_rst_n && core_rst_n);
  assign host_held = reset_started && !host_rst_n;
  assign apb_held  = reset_started && !presetn;

  assign core_released = reset_started && clk_rst_n && core_rst_n;
  assign host_released = reset_started && host_rst_n;
  assign apb_released  = reset_started && presetn;

  // checks
  int errors = 0;

  // An unknown output is printed at its first edge only. The run stops at the error limit,
  // because a gate netlist that stays unknown would otherwise run on to the APB time-outs.
  string unknown_names[$];

  task automatic report(input string message, input bit print = 1'b1);
    errors++;
    if (print && errors <= PRINT_LIMIT) begin
      $display("xcheck: FAIL %s at %t", message, $realtime);
    end
    if (errors == ERROR_LIMIT) begin
      $display("xcheck end: %0d errors at %t, stopped", errors, $realtime);
      $finish(0);
    end
  endtask

  task automatic expect_known(input string name, input logic value, input string clock_name, input int cycle);
    bit seen;

    if ($isunknown(value)) begin
      seen = 1'b0;
      foreach (unknown_names[i]) begin
        if (unknown_names[i] == name) begin
          seen = 1'b1;
        end
      end
      if (!seen) begin
        unknown_names.push_back(name);
      end
      report($sformatf("%s is %b, %s cycle %0d", name, value, clock_name, cycle), !seen);
    end
  endtask

  task automatic expect_low(input string name, input logic value, input string moment);
    if (value !== 1'b0) begin
      report($sformatf("%s is %b in reset (%s)", name, value, moment));
    end
  endtask

  task automatic core_low(input string moment);
    expect_low("tl_ready", tl_ready, moment);
    expect_low("dl_ready", dl_ready, moment);
    expect_low("cl_valid", cl_valid, moment);
  endtask

  task automatic host_low(input string moment);
    expect_low("axi_awvalid", axi_awvalid, moment);
    expect_low("axi_wvalid", axi_wvalid, moment);
    expect_low("axi_bready", axi_bready, moment);
  endtask

  task automatic apb_low(input string moment);
    expect_low("apb_pready", apb_pready, moment);
  endtask

  // held resets, sampled on free-running clocks because clk_core stops under clk_rst_n
  always @(posedge clk_g4 or negedge clk_g4) begin
    if (core_held) begin
      core_low("clk_g4 edge");
    end
  end

  always @(posedge clk_host or negedge clk_host) begin
    if (host_held) begin
      host_low("clk_host edge");
    end
  end

  always @(posedge pclk or negedge pclk) begin
    if (apb_held) begin
      apb_low("pclk edge");
    end
  end

  // domain clocks after the block's own muxes
  wire core_clock = `XCHECK_DESIGN.clk_core;
  wire host_clock = `XCHECK_DESIGN.clk_host_muxed;
  wire apb_clock  = `XCHECK_DESIGN.pclk_muxed;

  int core_cycles = 0;
  int host_cycles = 0;
  int apb_cycles  = 0;
  int scan_cycles = 0;
  int core_edges  = 0;
  int host_edges  = 0;
  int apb_edges   = 0;
  int scan_edges  = 0;

  // core domain
  always @(posedge core_clock or negedge core_clock) begin
    if (core_released) begin
      if (core_clock === 1'b1) begin
        core_cycles++;
      end
      core_edges++;
      expect_known("tl_ready", tl_ready, "clk_core", core_cycles);
      expect_known("dl_ready", dl_ready, "clk_core", core_cycles);
      expect_known("cl_valid", cl_valid, "clk_core", core_cycles);
      expect_known("rate_ack", rate_ack, "clk_core", core_cycles);
    end
  end

  // host domain
  always @(posedge host_clock or negedge host_clock) begin
    if (host_released) begin
      if (host_clock === 1'b1) begin
        host_cycles++;
      end
      host_edges++;
      expect_known("axi_awvalid", axi_awvalid, "clk_host", host_cycles);
      expect_known("axi_wvalid", axi_wvalid, "clk_host", host_cycles);
      expect_known("axi_bready", axi_bready, "clk_host", host_cycles);
    end
  end

  // apb domain
  always @(posedge apb_clock or negedge apb_clock) begin
    if (apb_released) begin
      if (apb_clock === 1'b1) begin
        apb_cycles++;
      end
      apb_edges++;
      expect_known("apb_pready", apb_pready, "pclk", apb_cycles);
      if (apb_pready === 1'b1) begin
        expect_known("apb_pslverr", apb_pslverr, "pclk", apb_cycles);
      end
    end
  end

  // scan outputs, checked once every reset has ended
  always @(posedge scan_clk or negedge scan_clk) begin
    if (core_released && host_released && apb_released) begin
      if (scan_clk === 1'b1) begin
        scan_cycles++;
      end
      scan_edges++;
      for (int chain = 0; chain < 8; chain++) begin
        expect_known($sformatf("scan_out[%0d]", chain), scan_out[chain], "scan_clk", scan_cycles);
      end
    end
  end

  // apb reads
  task automatic apb_read(input logic [11:0] address);
    int waited;

    @(posedge pclk);
    #100;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = address;

    @(posedge pclk);
    #100;
    apb_penable = 1'b1;

    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while ((apb_pready !== 1'b1) && (waited < APB_TIMEOUT));

    if (apb_pready === 1'b1) begin
      $display("xcheck: apb read 0x%03h = 0x%08h, pslverr %b, at %t", address, apb_prdata, apb_pslverr, $realtime);
    end else begin
      report($sformatf("apb read 0x%03h got no pready in %0d pclk cycles", address, APB_TIMEOUT));
    end

    #100;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // sequence
  int core_cycle_limit = CORE_CYCLES;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("core_cycles=%d", core_cycle_limit));

    wait (apb_released);
    apb_read(ADDRESS_ID);

    wait (core_released);
    while ((tl_ready !== 1'b1 || dl_ready !== 1'b1) && (core_cycles < READY_CYCLES)) begin
      @(posedge core_clock or posedge clk_g4);
    end
    if (tl_ready === 1'b1 && dl_ready === 1'b1) begin
      $display("xcheck: tl_ready and dl_ready high at %t, clk_core cycle %0d", $realtime, core_cycles);
    end else begin
      report($sformatf("tl_ready and dl_ready not both high after %0d clk_core cycles", READY_CYCLES));
    end

    apb_read(ADDRESS_ID);
    apb_read(ADDRESS_STATUS);
    apb_read(ADDRESS_ID);
    apb_read(ADDRESS_STATUS);

    while (core_cycles < core_cycle_limit) begin
      @(posedge core_clock or posedge clk_g4);
    end

    // a domain whose clock never ran would pass without a single check
    if (core_edges == 0 || host_edges == 0 || apb_edges == 0 || scan_edges == 0) begin
      report($sformatf("edges checked: clk_core %0d, clk_host %0d, pclk %0d, scan_clk %0d", core_edges, host_edges, apb_edges, scan_edges));
    end

    $display("xcheck: edges checked: clk_core %0d, clk_host %0d, pclk %0d, scan_clk %0d", core_edges, host_edges, apb_edges, scan_edges);
    $display("xcheck end: %0d errors at %t", errors, $realtime);
    $finish(0);
  end

  initial begin
    #WATCHDOG;
    $display("xcheck: FAIL watchdog at %t", $realtime);
    $finish(0);
  end

endmodule
