module murrelet_rse_tb;
  import rse_tb_pkg::*;

  // clock periods, of which +period_ns sets clk_g4 alone
  real g4_period_ns = 1.0;
  real g3_period_ns = 2.0;
  real host_period_ns = 1.25;
  real apb_period_ns = 10.0;
  real scan_period_ns = 10.0;

  localparam real CORE_RESET_NS = 20.0;
  localparam real HOST_RESET_NS = 20.0;
  localparam real APB_RESET_NS = 40.0;
  localparam real QUIET_TIMEOUT_NS = 60000.0;
  localparam real READY_TIMEOUT_NS = 20000.0;

  localparam logic [31:0] ID_VALUE = 32'h4D52_5345;

  logic clk_g4;
  logic clk_g3;
  logic clk_host;
  logic pclk;
  logic scan_clk;

  logic clk_rst_n = 1'b1;
  logic core_rst_n = 1'b1;
  logic host_rst_n = 1'b1;
  logic presetn = 1'b1;
  logic started = 1'b0;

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

  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  logic gen3 = 1'b0;
  logic hold_links = 1'b0;
  logic link_reset;
  logic host_active;

  assign link_reset = !clk_rst_n || !core_rst_n || !started;
  assign host_active = host_rst_n && started;

  // clocks, with offsets that keep edges of different clocks apart
  rse_tb_clock #(.OFFSET_NS(0.0))   u_clock_g4   (.period_ns(g4_period_ns),   .clk(clk_g4));
  rse_tb_clock #(.OFFSET_NS(0.311)) u_clock_g3   (.period_ns(g3_period_ns),   .clk(clk_g3));
  rse_tb_clock #(.OFFSET_NS(0.137)) u_clock_host (.period_ns(host_period_ns), .clk(clk_host));
  rse_tb_clock #(.OFFSET_NS(2.311)) u_clock_apb  (.period_ns(apb_period_ns),  .clk(pclk));
  rse_tb_clock #(.OFFSET_NS(1.777)) u_clock_scan (.period_ns(scan_period_ns), .clk(scan_clk));

  murrelet_rse dut (
    .clk_g4      (clk_g4),
    .clk_g3      (clk_g3),
    .clk_host    (clk_host),
    .pclk        (pclk),
    .scan_clk    (scan_clk),
    .clk_rst_n   (clk_rst_n),
    .core_rst_n  (core_rst_n),
    .host_rst_n  (host_rst_n),
    .presetn     (presetn),
    .tl_valid    (tl_valid),
    .tl_ready    (tl_ready),
    .tl_data     (tl_data),
    .tl_last     (tl_last),
    .dl_valid    (dl_valid),
    .dl_ready    (dl_ready),
    .dl_data     (dl_data),
    .cl_valid    (cl_valid),
    .cl_ready    (cl_ready),
    .cl_data     (cl_data),
    .rate_sel    (rate_sel),
    .rate_ack    (rate_ack),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  rse_tb_transport u_transport (
    .clk_g4     (clk_g4),
    .clk_g3     (clk_g3),
    .gen3       (gen3),
    .hold       (hold_links),
    .link_reset (link_reset),
    .tl_valid   (tl_valid),
    .tl_data    (tl_data),
    .tl_last    (tl_last),
    .tl_ready   (tl_ready)
  );

  rse_tb_ring_manager u_ring_manager (
    .clk_g4     (clk_g4),
    .clk_g3     (clk_g3),
    .gen3       (gen3),
    .hold       (hold_links),
    .link_reset (link_reset),
    .dl_valid   (dl_valid),
    .dl_data    (dl_data),
    .dl_ready   (dl_ready),
    .cl_valid   (cl_valid),
    .cl_data    (cl_data),
    .cl_ready   (cl_ready)
  );

  rse_tb_axi_slave u_axi (
    .clk_host    (clk_host),
    .host_rst_n  (host_active),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready)
  );

  rse_tb_apb_master u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  rse_tb_scoreboard u_scoreboard ();

  rse_tb_protocol u_protocol (
    .clk_g4      (clk_g4),
    .clk_g3      (clk_g3),
    .clk_host    (clk_host),
    .pclk        (pclk),
    .gen3        (gen3),
    .started     (started),
    .clk_rst_n   (clk_rst_n),
    .core_rst_n  (core_rst_n),
    .host_rst_n  (host_rst_n),
    .presetn     (presetn),
    .tl_valid    (tl_valid),
    .tl_ready    (tl_ready),
    .tl_data     (tl_data),
    .tl_last     (tl_last),
    .dl_valid    (dl_valid),
    .dl_ready    (dl_ready),
    .dl_data     (dl_data),
    .cl_valid    (cl_valid),
    .cl_ready    (cl_ready),
    .cl_data     (cl_data),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .rate_sel    (rate_sel),
    .rate_ack    (rate_ack),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_paddr   (apb_paddr),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  rse_tb_watchdog u_watchdog (
    .clk_g4   (clk_g4),
    .started  (started),
    .tl_valid (tl_valid),
    .tl_ready (tl_ready),
    .dl_valid (dl_valid),
    .dl_ready (dl_ready)
  );

  // register access with a check of the response
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input int want_error);
    bit error;
    u_apb.write(address, data, error);
    if (want_error != 2 && error != want_error[0])
      fail($sformatf("APB write %h to %h: pslverr %0d, expected %0d", data, address, error, want_error));
  endtask

  task automatic apb_read(input logic [11:0] address, input logic [31:0] want, input logic [31:0] mask,
                          input int want_error);
    logic [31:0] data;
    bit error;
    u_apb.read(address, data, error);
    if (want_error != 2 && error != want_error[0])
      fail($sformatf("APB read of %h: pslverr %0d, expected %0d", address, error, want_error));
    if ((data & mask) !== (want & mask))
      fail($sformatf("APB read of %h: %h, expected %h under mask %h", address, data, want, mask));
  endtask

  bit stopped = 1'b0;

  task automatic stop_run();
    stopped = 1'b1;
    $display("BENCH FAIL run stopped");
    $finish;
  endtask

  task automatic wait_quiet(input string what);
    realtime start;
    int calm;
    start = $realtime;
    calm = 0;
    while (calm < 20) begin
      #10;
      if (u_transport.idle() && u_ring_manager.idle() && u_scoreboard.quiet() && u_axi.idle() && !u_apb.busy)
        calm++;
      else
        calm = 0;
      if ($realtime - start > QUIET_TIMEOUT_NS) begin
        fail($sformatf("%s: no quiet state after %0.0f ns (transport queue %0d, descriptors waiting %0d)", what,
                       QUIET_TIMEOUT_NS, u_transport.queue.size(), u_ring_manager.waiting()));
        note($sformatf("%0d packets and %0d beats sent, %0d AXI addresses, %0d completions, tl_ready %0d dl_ready %0d",
                       u_transport.packets_sent, u_transport.beats_sent, u_axi.writes_seen,
                       u_scoreboard.completions_checked, tl_ready, dl_ready));
        u_scoreboard.report_pending();
        u_ring_manager.report();
        stop_run();
        return;
      end
    end
  endtask

  task automatic wait_ready();
    realtime start;
    bit error;
    logic [31:0] data;
    start = $realtime;
    while (!(tl_ready && dl_ready)) begin
      @(negedge clk_g4);
      if ($realtime - start > READY_TIMEOUT_NS) begin
        fail("tl_ready and dl_ready did not rise after reset");
        stop_run();
        return;
      end
    end
    u_scoreboard.flush_over();
    u_apb.read(12'h000, data, error);
    if (error || data != ID_VALUE)
      fail($sformatf("ID read after the links became ready: %h, pslverr %0d", data, error));
  endtask

  // a reset edge on a clock edge would make the outcome depend on event order
  function automatic bit near_edge(input real offset_ns, input real period_ns);
    longint now_ps;
    longint half_ps;
    longint phase;
    now_ps = longint'($realtime * 1000.0 + 0.5);
    half_ps = longint'(period_ns * 500.0 + 0.5);
    phase = (now_ps - longint'(offset_ns * 1000.0 + 0.5)) % half_ps;
    if (phase < 0)
      phase += half_ps;
    return phase < 3 || half_ps - phase < 3;
  endfunction

  task automatic step_off_edges();
    #0.003;
    while (near_edge(0.0, g4_period_ns) || near_edge(0.311, g3_period_ns) || near_edge(0.137, host_period_ns) ||
           near_edge(2.311, apb_period_ns))
      #0.004;
  endtask

  // assert the selected resets together, each for its minimum time
  task automatic apply_reset(input int kind);
    bit core;
    core = (kind & (RESET_CLK | RESET_CORE)) != 0;
    step_off_edges();
    if (kind & RESET_CLK)
      clk_rst_n = 1'b0;
    if (kind & RESET_CORE)
      core_rst_n = 1'b0;
    if (kind & RESET_HOST)
      host_rst_n = 1'b0;
    if (kind & RESET_APB)
      presetn = 1'b0;
    note($sformatf("reset %0d asserted", kind));
    if (core) begin
      u_scoreboard.core_reset();
      u_ring_manager.clear();
    end
    if (kind & RESET_HOST)
      u_scoreboard.host_reset();
    if (core && !(kind & RESET_APB))
      fork
        begin
          logic [31:0] data;
          bit error;
          u_apb.read(12'h040, data, error);
          if (!error || data != 0)
            fail($sformatf("APB read during a core reset: data %h pslverr %0d, expected 0 and 1", data, error));
        end
      join_none
    #(CORE_RESET_NS);
    clk_rst_n = 1'b1;
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    if (kind & RESET_APB) begin
      #(APB_RESET_NS - CORE_RESET_NS);
      presetn = 1'b1;
    end
  endtask

  // report only: when rate_sel and rate_ack last changed
  realtime rate_sel_at = 0;
  realtime rate_ack_at = 0;

  always @(posedge rate_sel or negedge rate_sel)
    rate_sel_at = $realtime;

  always @(posedge rate_ack or negedge rate_ack)
    rate_ack_at = $realtime;

  function automatic int completions_expected();
    int count;
    count = 0;
    for (int ring = 0; ring < 64; ring++)
      count += u_scoreboard.expected[ring].size();
    return count;
  endfunction

  task automatic switch_rate(input int rate);
    realtime start;
    hold_links = 1'b1;
    start = $realtime;
    while (!(u_transport.at_boundary() && !dl_valid)) begin
      #1;
      if ($realtime - start > READY_TIMEOUT_NS) begin
        fail("links did not come to a packet boundary for the rate switch");
        break;
      end
    end
    #5;
    note($sformatf("switch to %s: %0d beats sent, %0d host beats written, %0d AXI writes open, %0d completions due",
                   rate ? "Gen3" : "Gen4", u_transport.beats_sent, u_scoreboard.writes_checked,
                   u_axi.commands.size() + u_axi.responses.size(), completions_expected()));
    rate_sel = rate[0];
    start = $realtime;
    while (rate_ack !== rate[0]) begin
      #1;
      if ($realtime - start > READY_TIMEOUT_NS) begin
        fail($sformatf("rate_ack did not follow rate_sel to %0d", rate));
        break;
      end
    end
    gen3 = rate[0];
    #10;
    hold_links = 1'b0;
    note($sformatf("rate now %s", rate ? "Gen3" : "Gen4"));
    note($sformatf("rate_ack followed rate_sel after %0.3f ns", rate_ack_at - rate_sel_at));
  endtask

  int free_reference = -1;

  task automatic free_lines(output int lines);
    logic [31:0] data;
    bit error;
    u_apb.read(12'h004, data, error);
    if (error)
      fail("STATUS read ended with pslverr");
    lines = int'(data[25:16]);
  endtask

  // case file interpreter
  initial begin
    string test;
    string path;
    string line;
    string command;
    int fd;
    int seed;
    int line_number;
    real clock_first_ns;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    void'($value$plusargs("period_ns=%f", g4_period_ns));
    if (!$value$plusargs("seed=%d", seed))
      seed = 0;
    // +clock_first_ns=N is a power-up: the four resets fall before the first clock edge, as
    // with reset pins held low while the supply ramps, and clk_rst_n rises N ns before the
    // other three, so that clk_core runs while the core domain is still in reset
    if (!$value$plusargs("clock_first_ns=%f", clock_first_ns))
      clock_first_ns = 0.0;
    path = {"tests/cases/", test, ".txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
      #1;
    end
    note($sformatf("case %s, clk_g4 period %0.3f ns", path, g4_period_ns));

    // power-on reset with a real falling edge on every reset input
    if (clock_first_ns > 0.0)
      #0.003;
    else
      #1.003;
    clk_rst_n = 1'b0;
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    presetn = 1'b0;
    #100;
    clk_rst_n = 1'b1;
    if (clock_first_ns > 0.0)
      #(clock_first_ns);
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    presetn = 1'b1;
    started = 1'b1;
    wait_ready();

    line_number = 0;
    while (!stopped && $fgets(line, fd) != 0) begin
      line_number++;
      if ($sscanf(line, "%s", command) != 1 || command.substr(0, 0) == "#")
        continue;
      case (command)
        "timeout": begin
          real limit;
          void'($sscanf(line, "%s %f", command, limit));
          u_watchdog.run_limit_ns = limit;
        end
        "seed": begin
          int value;
          void'($sscanf(line, "%s %d", command, value));
          random_state = value ^ (seed * 32'h9E37_79B9);
          if (random_state == 0)
            random_state = 1;
        end
        "pkt": begin
          logic [31:0] header;
          int beats;
          int seq;
          int pause_after;
          int pause_cycles;
          if ($sscanf(line, "%s %h %d %d %d %d", command, header, beats, seq, pause_after, pause_cycles) != 6) begin
            pause_after = 0;
            pause_cycles = 0;
          end
          u_transport.push_packet(header, beats, seq, pause_after, pause_cycles);
        end
        "gap": begin
          int cycles;
          void'($sscanf(line, "%s %d", command, cycles));
          u_transport.push_gap(cycles);
        end
        "desc", "xdesc": begin
          logic [127:0] word;
          void'($sscanf(line, "%s %h", command, word));
          u_scoreboard.add_buffer(word, command == "xdesc");
          u_ring_manager.push_descriptor(word, command == "xdesc");
        end
        "seg": begin
          logic [63:0] address;
          int seq;
          int start;
          int length;
          void'($sscanf(line, "%s %h %d %d %d", command, address, seq, start, length));
          u_scoreboard.add_segment(address, seq, start, length);
        end
        "cmp": begin
          int ring;
          int tag;
          int status;
          int frame_end;
          int bytes;
          int flags;
          void'($sscanf(line, "%s %d %d %d %d %d %d", command, ring, tag, status, frame_end, bytes, flags));
          u_scoreboard.expect_completion(ring, tag, status, frame_end, bytes, flags);
        end
        "ctl": begin
          int ring;
          int value;
          int want_error;
          bit error;
          void'($sscanf(line, "%s %d %d %d", command, ring, value, want_error));
          u_apb.write(12'h400 + 12'(16 * ring), 32'(value), error);
          if (error != want_error[0])
            fail($sformatf("RING_CONTROL %0d write of %0d: pslverr %0d, expected %0d", ring, value, error,
                           want_error));
          if (!error)
            u_ring_manager.ring_enabled(ring, value[0]);
        end
        "apbw": begin
          logic [11:0] address;
          logic [31:0] data;
          int want_error;
          void'($sscanf(line, "%s %h %h %d", command, address, data, want_error));
          apb_write(address, data, want_error);
        end
        "apbwfigure": begin
          string name;
          logic [11:0] address;
          logic [31:0] data;
          int sent_before;
          void'($sscanf(line, "%s %s %h %h", command, name, address, data));
          sent_before = u_transport.packets_sent;
          apb_write(address, data, 0);
          if (u_transport.idle())
            note($sformatf("%s: the link was idle before the write completed", name));
          $display("FIGURE %s %0d", name, u_transport.packets_sent - sent_before);
        end
        "apbr": begin
          logic [11:0] address;
          logic [31:0] data;
          logic [31:0] mask;
          int want_error;
          void'($sscanf(line, "%s %h %h %h %d", command, address, data, mask, want_error));
          apb_read(address, data, mask, want_error);
        end
        "apbfield": begin
          logic [11:0] address;
          int lsb;
          int width;
          int low;
          int high;
          logic [31:0] data;
          int value;
          bit error;
          void'($sscanf(line, "%s %h %d %d %d %d", command, address, lsb, width, low, high));
          u_apb.read(address, data, error);
          value = int'((data >> lsb) & ((32'd1 << width) - 1));
          if (error || value < low || value > high)
            fail($sformatf("APB read of %h: field [%0d +: %0d] is %0d (pslverr %0d), expected %0d to %0d", address,
                           lsb, width, value, error, low, high));
        end
        "credits": begin
          int ring;
          int count;
          void'($sscanf(line, "%s %d %d", command, ring, count));
          u_ring_manager.check_credits(ring, count);
        end
        "drained": begin
          int ring;
          void'($sscanf(line, "%s %d", command, ring));
          if (u_scoreboard.expected[ring].size() > 0)
            fail($sformatf("ring %0d reads idle with %0d completions not yet transferred", ring,
                           u_scoreboard.expected[ring].size()));
        end
        "apbq": begin
          logic [11:0] address;
          void'($sscanf(line, "%s %h", command, address));
          fork
            begin
              logic [31:0] data;
              bit error;
              u_apb.read(address, data, error);
            end
          join_none
          #0.001;
        end
        "apbp": begin
          logic [11:0] address;
          logic [31:0] want;
          logic [31:0] data;
          bit error;
          void'($sscanf(line, "%s %h %h", command, address, want));
          u_apb.read(address, data, error);
          if (error ? data != 0 : data != want)
            fail($sformatf("APB read of %h after reset: %h pslverr %0d, expected %h", address, data, error, want));
        end
        "poll": begin
          logic [11:0] address;
          logic [31:0] want;
          logic [31:0] mask;
          logic [31:0] data;
          real limit;
          realtime start;
          bit error;
          void'($sscanf(line, "%s %h %h %h %f", command, address, want, mask, limit));
          start = $realtime;
          do begin
            u_apb.read(address, data, error);
            if ($realtime - start > limit) begin
              fail($sformatf("%h did not reach %h under mask %h within %0.0f ns (last %h)", address, want, mask,
                             limit, data));
              break;
            end
          end while ((data & mask) != (want & mask) || error);
        end
        "wait":
          wait_quiet($sformatf("line %0d", line_number));
        "wait_sent": begin
          int least;
          int open;
          realtime start;
          void'($sscanf(line, "%s %d", command, least));
          start = $realtime;
          while (!u_transport.idle()) begin
            #1;
            if ($realtime - start > QUIET_TIMEOUT_NS) begin
              fail($sformatf("line %0d: %0d transport entries still queued after %0.0f ns", line_number,
                             u_transport.queue.size(), QUIET_TIMEOUT_NS));
              stop_run();
              break;
            end
          end
          open = u_axi.commands.size() + u_axi.responses.size();
          note($sformatf("transport queue sent: %0d beats sent, %0d AXI writes open", u_transport.beats_sent, open));
          if (open < least)
            fail($sformatf("line %0d: %0d AXI writes open once the transport queue was sent, expected at least %0d",
                           line_number, open, least));
        end
        "idle": begin
          real time_ns;
          void'($sscanf(line, "%s %f", command, time_ns));
          #(time_ns);
        end
        "axi": begin
          int aw_percent;
          int w_percent;
          int latency;
          void'($sscanf(line, "%s %d %d %d", command, aw_percent, w_percent, latency));
          u_axi.aw_percent = aw_percent;
          u_axi.w_percent = w_percent;
          u_axi.b_latency = latency;
        end
        "dldelay": begin
          int ring;
          int cycles;
          void'($sscanf(line, "%s %d %d", command, ring, cycles));
          u_ring_manager.answer_delay[ring] = cycles;
        end
        "tlstart":
          u_watchdog.tl_longest = 0;
        "tlwait": begin
          int least;
          int most;
          void'($sscanf(line, "%s %d %d", command, least, most));
          note($sformatf("longest wait of a beat at the transport port %0d cycles", u_watchdog.tl_longest));
          if (u_watchdog.tl_longest < least || u_watchdog.tl_longest > most)
            fail($sformatf("line %0d: a beat waited at most %0d cycles at the transport port, expected %0d to %0d",
                           line_number, u_watchdog.tl_longest, least, most));
          u_watchdog.tl_longest = 0;
        end
        "clready": begin
          int percent;
          void'($sscanf(line, "%s %d", command, percent));
          u_ring_manager.ready_percent = percent;
        end
        "stall": begin
          real time_ns;
          void'($sscanf(line, "%s %f", command, time_ns));
          u_axi.stall_until = $realtime + time_ns;
        end
        "wrun": begin
          int least;
          void'($sscanf(line, "%s %d", command, least));
          note($sformatf("longest run of back-to-back W beats %0d", u_axi.w_longest));
          if (u_axi.w_longest < least)
            fail($sformatf("W channel carried at most %0d beats back to back, at least %0d expected", u_axi.w_longest, least));
          u_axi.w_longest = 0;
        end
        "berr": begin
          logic [63:0] address;
          void'($sscanf(line, "%s %h", command, address));
          u_axi.error_line = longint'(address >> 6);
        end
        "trap": begin
          realtime start;
          u_axi.trap_armed = 1'b1;
          u_axi.trapped = 1'b0;
          start = $realtime;
          while (!u_axi.trapped) begin
            #1;
            if ($realtime - start > READY_TIMEOUT_NS) begin
              fail("no two-beat write came to the trap");
              break;
            end
          end
        end
        "release": begin
          real time_ns;
          void'($sscanf(line, "%s %f", command, time_ns));
          u_axi.trap_extra_latency = int'(time_ns / host_period_ns);
          u_axi.trap_released = 1'b1;
        end
        "reset": begin
          int kind;
          void'($sscanf(line, "%s %d", command, kind));
          apply_reset(kind);
        end
        "resetat": begin
          int kind;
          int delay_ps;
          int seen;
          void'($sscanf(line, "%s %d %d", command, kind, delay_ps));
          seen = u_axi.writes_seen;
          wait (u_axi.writes_seen != seen);
          #(delay_ps / 1000.0);
          apply_reset(kind);
        end
        "wait_ready":
          wait_ready();
        "rate": begin
          int rate;
          void'($sscanf(line, "%s %d", command, rate));
          switch_rate(rate);
        end
        "figure": begin
          string name;
          int first;
          int last;
          int limit;
          real cycles;
          void'($sscanf(line, "%s %s %d %d %d", command, name, first, last, limit));
          while (!u_transport.idle() && !stopped)
            #10;
          if (!u_transport.first_beat_time.exists(last) || !u_transport.first_beat_time.exists(first)) begin
            fail($sformatf("figure %s: packets %0d and %0d were not both sent", name, first, last));
          end else begin
            cycles = (u_transport.first_beat_time[last] - u_transport.first_beat_time[first]) /
                     (last - first) / g4_period_ns;
            $display("FIGURE %s %0.2f", name, cycles);
            if (limit > 0 && cycles * 100.0 > limit + 0.5)
              fail($sformatf("%s is %0.2f cycles per packet, limit %0.2f", name, cycles, limit / 100.0));
          end
        end
        "freeref":
          free_lines(free_reference);
        "freecheck": begin
          int lines;
          free_lines(lines);
          if (lines != free_reference)
            fail($sformatf("free lines %0d, %0d before the traffic", lines, free_reference));
        end
        "end": begin
          wait_quiet("end");
          #1000;
          break;
        end
        default:
          fail($sformatf("line %0d of %s: unknown command %s", line_number, path, command));
      endcase
    end

    if (stopped)
      wait (0);
    note($sformatf("%0d completions and %0d host beats checked", u_scoreboard.completions_checked,
                   u_scoreboard.writes_checked));
    note($sformatf("%0d packets and %0d beats sent", u_transport.packets_sent, u_transport.beats_sent));
    if (!u_scoreboard.quiet()) begin
      fail("completions still expected at the end of the case");
      u_scoreboard.report_pending();
    end
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
