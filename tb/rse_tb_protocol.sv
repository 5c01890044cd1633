module rse_tb_protocol (
  input logic         clk_g4,
  input logic         clk_g3,
  input logic         clk_host,
  input logic         pclk,
  input logic         gen3,
  input logic         started,
  input logic         clk_rst_n,
  input logic         core_rst_n,
  input logic         host_rst_n,
  input logic         presetn,
  input logic         tl_valid,
  input logic         tl_ready,
  input logic [127:0] tl_data,
  input logic         tl_last,
  input logic         dl_valid,
  input logic         dl_ready,
  input logic [127:0] dl_data,
  input logic         cl_valid,
  input logic         cl_ready,
  input logic [63:0]  cl_data,
  input logic [3:0]   axi_awid,
  input logic [63:0]  axi_awaddr,
  input logic [7:0]   axi_awlen,
  input logic [2:0]   axi_awsize,
  input logic [1:0]   axi_awburst,
  input logic [3:0]   axi_awcache,
  input logic [2:0]   axi_awprot,
  input logic         axi_awvalid,
  input logic         axi_awready,
  input logic [255:0] axi_wdata,
  input logic [31:0]  axi_wstrb,
  input logic         axi_wlast,
  input logic         axi_wvalid,
  input logic         axi_wready,
  input logic [3:0]   axi_bid,
  input logic [1:0]   axi_bresp,
  input logic         axi_bvalid,
  input logic         axi_bready,
  input logic         rate_sel,
  input logic         rate_ack,
  input logic         apb_psel,
  input logic         apb_penable,
  input logic [11:0]  apb_paddr,
  input logic [31:0]  apb_prdata,
  input logic         apb_pready,
  input logic         apb_pslverr
);
  import rse_tb_pkg::*;

  logic core_in_reset;
  assign core_in_reset = !clk_rst_n || !core_rst_n;

  // held transfers, from the previous sample
  bit           tl_held = 1'b0;
  logic [128:0] tl_held_value;
  bit           dl_held = 1'b0;
  logic [127:0] dl_held_value;
  bit           cl_held = 1'b0;
  logic [63:0]  cl_held_value;
  bit           aw_held = 1'b0;
  logic [87:0]  aw_held_value;
  bit           w_held = 1'b0;
  logic [255:0] w_held_data;
  logic [32:0]  w_held_control;
  bit           b_held = 1'b0;
  logic [5:0]   b_held_value;
  bit           core_reset_seen = 1'b0;
  bit           host_reset_seen = 1'b0;

  // clk_host cycles since a core reset asserted, until tl_ready rises again, else -1
  int           core_flush_cycles = -1;

  // write shapes: awlen per address, strobes per data burst
  int           aw_lengths[$];
  logic [31:0]  burst_strobes[$][$];
  logic [31:0]  current_burst[$];

  always @(negedge clk_rst_n or negedge core_rst_n) begin
    core_reset_seen = 1'b1;
    core_flush_cycles = 0;
    #0.001;
    if (tl_ready || dl_ready || cl_valid)
      fail("tl_ready, dl_ready or cl_valid high after a core reset asserted");
  end

  always @(negedge host_rst_n) begin
    host_reset_seen = 1'b1;
    #0.001;
    if (axi_awvalid || axi_wvalid || axi_bready)
      fail("AXI valid or bready high after host_rst_n asserted");
  end

  always @(negedge presetn) begin
    #0.001;
    if (apb_pready)
      fail("apb_pready high after presetn asserted");
  end

  // link side
  always begin
    if (gen3)
      @(negedge clk_g3);
    else
      @(negedge clk_g4);
    #0.01;
    if (started)
      check_links();
  end

  task automatic check_links();
    if (core_in_reset && (tl_ready || dl_ready || cl_valid))
      fail("tl_ready, dl_ready or cl_valid high during a core reset");

    if (tl_held && !core_reset_seen && (!tl_valid || {tl_last, tl_data} !== tl_held_value))
      fail("transport beat changed before tl_ready took it");
    if (dl_held && !core_reset_seen && (!dl_valid || dl_data !== dl_held_value))
      fail("descriptor changed before dl_ready took it");
    if (cl_held && !core_reset_seen && (!cl_valid || cl_data !== cl_held_value))
      fail($sformatf("cl_valid or cl_data changed before cl_ready took it (held %h)", cl_held_value));
    core_reset_seen = 1'b0;

    // a beat offered while the core is in reset is not held, since the partners drop it with the reset
    tl_held = tl_valid && !tl_ready && !core_in_reset;
    tl_held_value = {tl_last, tl_data};
    dl_held = dl_valid && !dl_ready && !core_in_reset;
    dl_held_value = dl_data;
    cl_held = cl_valid && !cl_ready && !core_in_reset;
    cl_held_value = cl_data;
  endtask

  function automatic bit contiguous(input logic [63:0] strobes);
    int first;
    int last;
    int count;
    first = -1;
    last = -1;
    count = 0;
    for (int i = 0; i < 64; i++)
      if (strobes[i]) begin
        if (first < 0)
          first = i;
        last = i;
        count++;
      end
    return count > 0 && count == last - first + 1;
  endfunction

  task automatic check_shapes();
    while (aw_lengths.size() > 0 && burst_strobes.size() > 0) begin
      int length;
      logic [31:0] strobes[$];
      logic [63:0] piece;
      bit flushed;
      length = aw_lengths.pop_front();
      strobes = burst_strobes.pop_front();
      if (strobes.size() != length + 1) begin
        fail($sformatf("AXI burst of %0d beats for awlen %0d", strobes.size(), length));
        continue;
      end
      flushed = 1'b0;
      foreach (strobes[k])
        if (strobes[k] == '0)
          flushed = 1'b1;
      if (flushed)
        continue;
      piece = length == 1 ? {strobes[1], strobes[0]} : {32'b0, strobes[0]};
      if (!contiguous(piece))
        fail($sformatf("AXI strobes %h are not one run of bytes", piece));
      if (length == 1 && (!strobes[0][31] || !strobes[1][0]))
        fail($sformatf("two-beat piece %h does not cross the middle of its line", piece));
    end
  endtask

  // AXI side
  always begin
    @(negedge clk_host);
    #0.01;
    if (!started) begin
    end else if (!host_rst_n) begin
      if (axi_awvalid || axi_wvalid || axi_bready)
        fail("AXI valid or bready high during host_rst_n");
      aw_lengths.delete();
      burst_strobes.delete();
      current_burst.delete();
      aw_held = 1'b0;
      w_held = 1'b0;
      b_held = 1'b0;
      host_reset_seen = 1'b0;
    end else begin
      if (aw_held && !host_reset_seen &&
          (!axi_awvalid || {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot} !==
           aw_held_value))
        fail("AXI address changed before awready took it");
      if (w_held && !host_reset_seen) begin
        logic [255:0] mask;
        for (int i = 0; i < 32; i++)
          mask[8 * i +: 8] = {8{w_held_control[i]}};
        if (!axi_wvalid || {axi_wlast, axi_wstrb} !== w_held_control || (axi_wdata & mask) !== (w_held_data & mask))
          fail("AXI write beat changed before wready took it");
      end
      if (b_held && (!axi_bvalid || {axi_bid, axi_bresp} !== b_held_value))
        fail("bench B response changed before bready took it");
      host_reset_seen = 1'b0;

      // The flush request reaches the writer three clk_host edges after the reset asserts, and
      // from then on it issues no new address. Three more edges are allowed as margin.
      if (core_flush_cycles >= 0) begin
        core_flush_cycles++;
        if (core_flush_cycles > 6 && axi_awvalid && !aw_held)
          fail($sformatf("new AXI address %h %0d clk_host cycles after a core reset asserted", axi_awaddr,
                         core_flush_cycles));
      end

      if (axi_awvalid && axi_awready) begin
        if (axi_awid != 0 || axi_awsize != 3'd5 || axi_awburst != 2'd1 || axi_awcache != 4'b0011 ||
            axi_awprot != 3'b000)
          fail($sformatf("AXI address fields id %0d size %0d burst %0d cache %h prot %h", axi_awid, axi_awsize,
                         axi_awburst, axi_awcache, axi_awprot));
        if (axi_awlen > 1)
          fail($sformatf("awlen %0d on a line piece", axi_awlen));
        if (axi_awaddr[4:0] != 0 || (axi_awlen == 1 && axi_awaddr[5]))
          fail($sformatf("awaddr %h not aligned for awlen %0d", axi_awaddr, axi_awlen));
        aw_lengths.push_back(int'(axi_awlen));
      end
      if (axi_wvalid && axi_wready) begin
        current_burst.push_back(axi_wstrb);
        if (axi_wlast) begin
          burst_strobes.push_back(current_burst);
          current_burst.delete();
        end
      end
      check_shapes();

      aw_held = axi_awvalid && !axi_awready;
      aw_held_value = {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot};
      w_held = axi_wvalid && !axi_wready;
      w_held_data = axi_wdata;
      w_held_control = {axi_wlast, axi_wstrb};
      b_held = axi_bvalid && !axi_bready;
      b_held_value = {axi_bid, axi_bresp};
    end
  end

  always @(posedge tl_ready)
    core_flush_cycles = -1;

  // output changes against the rising edges of their clocks
  realtime g4_rise = -1.0;
  realtime g3_rise = -1.0;
  realtime host_rise = -1.0;
  realtime apb_rise = -1.0;
  int      edge_misses = 0;

  always @(posedge clk_g4)
    g4_rise = $realtime;

  always @(posedge clk_g3)
    g3_rise = $realtime;

  always @(posedge clk_host)
    host_rise = $realtime;

  always @(posedge pclk)
    apb_rise = $realtime;

  function automatic void edge_miss(input string outputs, input realtime at, input string clock);
    edge_misses++;
    if (edge_misses <= 10)
      fail($sformatf("%s changed at %0.3f ns, not on a rising edge of %s", outputs, at, clock));
  endfunction

  // Each change is judged a picosecond later, so that the clock edge of the same time step has been
  // recorded whatever order the simulator runs the two events in. While rate_sel and rate_ack differ,
  // clk_core may come from either source.
  task automatic check_core_edge(input realtime at);
    #0.001;
    if (rate_sel !== rate_ack) begin
      if (at != g4_rise && at != g3_rise)
        edge_miss("a clk_core output", at, "clk_g4 or clk_g3");
    end else if (rate_ack ? at != g3_rise : at != g4_rise) begin
      edge_miss("a clk_core output", at, rate_ack ? "clk_g3" : "clk_g4");
    end
  endtask

  task automatic check_host_edge(input realtime at);
    #0.001;
    if (at != host_rise)
      edge_miss("an AXI output", at, "clk_host");
  endtask

  task automatic check_apb_edge(input realtime at);
    #0.001;
    if (at != apb_rise)
      edge_miss("an APB output", at, "pclk");
  endtask

  // the resets force ready and valid low at once, so changes under an asserted reset are not judged
  always @(tl_ready or dl_ready or cl_valid or cl_data or rate_ack)
    if (started && clk_rst_n && core_rst_n)
      fork
        check_core_edge($realtime);
      join_none

  always @(axi_awvalid or axi_awid or axi_awaddr or axi_awlen or axi_awsize or axi_awburst or axi_awcache or
           axi_awprot or axi_wvalid or axi_wdata or axi_wstrb or axi_wlast or axi_bready)
    if (started && host_rst_n)
      fork
        check_host_edge($realtime);
      join_none

  always @(apb_prdata or apb_pready or apb_pslverr)
    if (started && presetn)
      fork
        check_apb_edge($realtime);
      join_none

  // APB side
  always begin
    @(negedge pclk);
    #0.01;
    if (started && !presetn && apb_pready)
      fail("apb_pready high during presetn");
  end

endmodule
