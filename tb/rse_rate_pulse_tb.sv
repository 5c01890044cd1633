`timescale 1ns/1ps

`ifndef CLOCK_NET
`define CLOCK_NET dut.clk_core
`endif

module rse_rate_pulse_tb;

  localparam int PACKETS_PER_RATE = 8;
  localparam int PACKETS = 3 * PACKETS_PER_RATE;
  localparam int BUFFER_BYTES = 256;
  localparam logic [63:0] BUFFER_BASE = 64'h0000_0040_0001_0000;
  localparam int MEMORY_BYTES = PACKETS * BUFFER_BYTES;
  localparam int B_LATENCY = 24;
  localparam int MAX_WRITES = 4 * PACKETS * 4;
  localparam real TIMEOUT_NS = 40000.0;
  localparam int PRINT_LIMIT = 20;

  real g3_offset_ns = 0.311;

  logic         clk_g4 = 1'b0;
  logic         clk_g3 = 1'b0;
  logic         clk_host = 1'b0;
  logic         pclk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         clk_rst_n = 1'b1;
  logic         core_rst_n = 1'b1;
  logic         host_rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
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

  int errors = 0;

  task automatic report(input string message);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("rate_pulse: FAIL %s at %0.3f ns", message, $realtime);
    $fflush;
  endtask

  // clocks
  // The clocks start once every reset input is low. Flops of a gate netlist start at 0, and an
  // edge before reset would load them with unknowns that gate models never clear.
  localparam real CLOCK_START_NS = 2.0;

  initial begin
    #(CLOCK_START_NS);
    forever #0.5 clk_g4 = !clk_g4;
  end

  initial begin
    void'($value$plusargs("g3_offset_ns=%f", g3_offset_ns));
    #(CLOCK_START_NS + g3_offset_ns);
    forever #1.0 clk_g3 = !clk_g3;
  end

  initial begin
    #(CLOCK_START_NS + 0.137);
    forever #0.625 clk_host = !clk_host;
  end

  initial begin
    #(CLOCK_START_NS + 2.311);
    forever #5.0 pclk = !pclk;
  end

  // The links run on the source clock in force; clk_core follows it with zero delay.
  logic gen3 = 1'b0;
  wire  link_clock = gen3 ? clk_g3 : clk_g4;
  logic hold_links = 1'b0;

  function automatic logic [7:0] payload_byte(input int packet, input int index);
    return 8'((packet * 37 + index * 11 + (index >> 3) * 101 + 5) & 255);
  endfunction

  function automatic logic [7:0] header_check(input logic [23:0] bits);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 23; i >= 0; i--)
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ bits[i]) ? 8'h07 : 8'h00);
    return crc;
  endfunction

  // transport: 256-byte whole frames on ring 0, PDF 0
  int packets_queued = 0;
  int packet = 0;
  int beat = 0;
  int beats_sent = 0;
  bit in_packet = 1'b0;

  function automatic logic [127:0] beat_word(input int number, input int index);
    logic [127:0] word;
    logic [23:0]  fields;
    word = '0;
    if (index == 0) begin
      fields = {4'd0, 1'b0, 11'd0, 8'd0};
      word[31:0] = {fields, header_check(fields)};
      for (int i = 0; i < 12; i++)
        word[8 * i + 32 +: 8] = payload_byte(number, i);
    end else begin
      for (int i = 0; i < 16; i++)
        word[8 * i +: 8] = payload_byte(number, 12 + 16 * (index - 1) + i);
    end
    return word;
  endfunction

  // Every driver sets its inputs on the falling edge and then looks at the ready or valid of the
  // design, which holds until the next rising edge, so a handshake seen here happens at that edge.
  always @(negedge link_clock) begin
    tl_valid = packet < packets_queued && (in_packet || !hold_links);
    tl_data = tl_valid ? beat_word(packet, beat) : '0;
    tl_last = tl_valid && beat == 16;
    if (tl_valid && tl_ready === 1'b1) begin
      beats_sent++;
      in_packet = !tl_last;
      if (tl_last) begin
        packet++;
        beat = 0;
      end else begin
        beat++;
      end
    end
  end

  // descriptors on credits, one buffer of 256 bytes per frame
  int credits = 0;
  int descriptors_sent = 0;
  int completions = 0;
  int credit_messages = 0;

  always @(negedge link_clock) begin
    dl_valid = !hold_links && credits > descriptors_sent && descriptors_sent < PACKETS;
    dl_data = '0;
    dl_data[63:0] = BUFFER_BASE + 64'(BUFFER_BYTES * descriptors_sent);
    dl_data[73:64] = 10'(BUFFER_BYTES / 64 - 1);
    dl_data[95:80] = 16'(descriptors_sent);
    dl_data[101:96] = 6'd0;
    if (dl_valid && dl_ready === 1'b1)
      descriptors_sent++;
  end

  // completions, with cl_ready low while the rates differ
  always @(negedge link_clock) begin
    cl_ready = rate_sel === rate_ack;
    if (cl_valid === 1'b1 && cl_ready) begin
      case (cl_data[63:62])
        2'b10: begin
          credit_messages++;
          credits++;
        end
        2'b01: begin
          if (cl_data[61:56] != 0 || cl_data[55:40] != 16'(completions) || cl_data[39:36] != 0 || !cl_data[35]
              || cl_data[16:0] != 17'(BUFFER_BYTES))
            report($sformatf("completion %h, expected ring 0 tag %0d status 0 end 1 bytes %0d", cl_data, completions,
                             BUFFER_BYTES));
          completions++;
        end
        default:
          report($sformatf("completion link message %h of no known kind", cl_data));
      endcase
    end
  end

  // AXI slave: slow W keeps host writes queued through each switch
  logic [7:0]   memory [MEMORY_BYTES];
  bit           written [MEMORY_BYTES];
  logic [63:0]  write_address [MAX_WRITES];
  int           write_beats [MAX_WRITES];
  logic [255:0] beat_data [2 * MAX_WRITES];
  logic [31:0]  beat_strobe [2 * MAX_WRITES];
  bit           beat_last [2 * MAX_WRITES];
  longint       response_due [MAX_WRITES];
  int           writes_issued = 0;
  int           beats_taken = 0;
  int           beats_used = 0;
  int           writes_done = 0;
  int           responses_sent = 0;
  longint       host_cycle = 0;

  task automatic store_beat(input logic [63:0] address, input int index);
    for (int i = 0; i < 32; i++) begin
      if (beat_strobe[index][i]) begin
        longint offset;
        offset = longint'(address + 64'(i) - BUFFER_BASE);
        if (offset < 0 || offset >= MEMORY_BYTES)
          report($sformatf("write to %h outside the posted buffers", address + 64'(i)));
        else if (written[offset])
          report($sformatf("host byte %h written twice", address + 64'(i)));
        else begin
          memory[offset] = beat_data[index][8 * i +: 8];
          written[offset] = 1'b1;
        end
      end
    end
  endtask

  function automatic int bytes_written();
    int count;
    count = 0;
    for (int offset = 0; offset < MEMORY_BYTES; offset++)
      count += int'(written[offset]);
    return count;
  endfunction

  // W beats may come before their address, so writes are paired in order once both are in
  task automatic pair_writes();
    while (writes_done < writes_issued && beats_taken - beats_used >= write_beats[writes_done]) begin
      for (int k = 0; k < write_beats[writes_done]; k++) begin
        if (beat_last[beats_used] != (k == write_beats[writes_done] - 1))
          report($sformatf("wlast %0d on beat %0d of a %0d-beat write to %h", beat_last[beats_used], k,
                           write_beats[writes_done], write_address[writes_done]));
        store_beat(write_address[writes_done] + 64'(32 * k), beats_used);
        beats_used++;
      end
      response_due[writes_done] = host_cycle + B_LATENCY;
      writes_done++;
    end
  endtask

  always @(negedge clk_host) begin
    host_cycle++;

    axi_awready = host_cycle % 2 == 0;
    if (axi_awvalid === 1'b1 && axi_awready) begin
      if (axi_awlen > 1 || axi_awsize != 3'd5 || axi_awburst != 2'b01 || axi_awid != 0)
        report($sformatf("AW %h len %0d size %0d burst %0d id %0d", axi_awaddr, axi_awlen, axi_awsize, axi_awburst,
                         axi_awid));
      if (writes_issued < MAX_WRITES) begin
        write_address[writes_issued] = axi_awaddr;
        write_beats[writes_issued] = int'(axi_awlen) + 1;
        writes_issued++;
      end else begin
        report("more AXI writes than the frames need");
      end
    end

    axi_wready = host_cycle % 3 == 0;
    if (axi_wvalid === 1'b1 && axi_wready) begin
      if (beats_taken < 2 * MAX_WRITES) begin
        beat_data[beats_taken] = axi_wdata;
        beat_strobe[beats_taken] = axi_wstrb;
        beat_last[beats_taken] = axi_wlast;
        beats_taken++;
      end else begin
        report("more W beats than the frames need");
      end
    end

    pair_writes();

    axi_bvalid = responses_sent < writes_done && response_due[responses_sent] <= host_cycle;
    axi_bresp = 2'b00;
    if (axi_bvalid && axi_bready === 1'b1)
      responses_sent++;
  end

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < 1000) begin
      @(negedge pclk);
      waited++;
    end
    if (apb_pready !== 1'b1)
      report($sformatf("APB access to %h got no pready", address));
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    apb_access(1'b1, address, data, read_data, error);
    if (error)
      report($sformatf("APB write of %h to %h ended with pslverr", data, address));
  endtask

  // rate switch with the links idle and host writes in flight
  int switches = 0;
  realtime rate_sel_at = 0;
  realtime rate_ack_at = 0;
  bit in_switch = 1'b0;
  realtime switch_high = 1.0e9;
  realtime switch_low = 1.0e9;

  always @(posedge rate_sel or negedge rate_sel)
    rate_sel_at = $realtime;

  always @(posedge rate_ack or negedge rate_ack)
    rate_ack_at = $realtime;

  task automatic switch_rate(input bit rate);
    realtime start;
    hold_links = 1'b1;
    start = $realtime;
    while ((in_packet || tl_valid || dl_valid) && $realtime - start < 2000)
      #1;
    if (in_packet || tl_valid || dl_valid)
      report("links not idle for the rate switch");
    #3.7;
    $display("rate_pulse: switch to %s with %0d of %0d completions outstanding, %0d AXI writes unanswered",
             rate ? "Gen3" : "Gen4", packets_queued - completions, packets_queued, writes_issued - responses_sent);
    $display("rate_pulse: at the switch %0d beats sent, %0d W beats written", beats_sent, beats_taken);
    if (packets_queued == completions)
      report("no host writes in flight at the rate switch");
    $fflush;
    switch_high = 1.0e9;
    switch_low = 1.0e9;
    in_switch = 1'b1;
    rate_sel = rate;
    start = $realtime;
    while (rate_ack !== rate && $realtime - start < 2000)
      #1;
    if (rate_ack !== rate)
      report($sformatf("rate_ack did not follow rate_sel to %0d", rate));
    else begin
      switches++;
      $display("rate_pulse: rate_ack followed rate_sel to %0d after %0.3f ns", rate, rate_ack_at - rate_sel_at);
    end
    // move the links to the new clock while both sources are low, so that no false edge appears
    while (clk_g4 !== 1'b0 || clk_g3 !== 1'b0)
      #0.01;
    gen3 = rate;
    #10;
    hold_links = 1'b0;
    in_switch = 1'b0;
    $display("rate_pulse: from rate_sel to 10 ns after the links moved, shortest high %0.3f ns, shortest low %0.3f ns",
             switch_high, switch_low);
  endtask

  // clock pulse measurement on the mux output
  wire     watched = `CLOCK_NET;
  bit      armed = 1'b0;
  realtime last_edge = 0;
  bit      seen_edge = 1'b0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  realtime shortest_high_at = 0;
  realtime shortest_low_at = 0;
  int      edges = 0;
  int      unknown = 0;
  int      short_pulses = 0;
  int      long_high_pulses = 0;

  always @(watched) begin
    if (armed) begin
      if (watched !== 1'b0 && watched !== 1'b1) begin
        unknown++;
        if (unknown <= PRINT_LIMIT)
          $display("rate_pulse: clock net is %b at %0.3f ns", watched, $realtime);
      end else begin
        edges++;
        if (seen_edge) begin
          realtime width;
          width = $realtime - last_edge;
          // a falling edge ends a high pulse
          if (watched === 1'b0) begin
            if (width < shortest_high) begin
              shortest_high = width;
              shortest_high_at = $realtime;
            end
            if (width > 0.9)
              long_high_pulses++;
          end else if (width < shortest_low) begin
            shortest_low = width;
            shortest_low_at = $realtime;
          end
          // report only: the pulses around each switch
          if (in_switch && watched === 1'b0 && width < switch_high)
            switch_high = width;
          else if (in_switch && watched === 1'b1 && width < switch_low)
            switch_low = width;
          if (width < 0.5) begin
            short_pulses++;
            if (short_pulses <= PRINT_LIMIT && watched === 1'b0)
              $display("rate_pulse: short high pulse of %0.3f ns ending at %0.3f ns", width, $realtime);
            else if (short_pulses <= PRINT_LIMIT)
              $display("rate_pulse: short low pulse of %0.3f ns ending at %0.3f ns", width, $realtime);
          end
        end
        seen_edge = 1'b1;
        last_edge = $realtime;
      end
    end
  end

  // sequence
  initial begin
    logic [31:0] read_data;
    bit error;
    realtime start;

    // power-on reset with a real falling edge on every reset input
    #1.003;
    clk_rst_n = 1'b0;
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    presetn = 1'b0;
    #100;
    clk_rst_n = 1'b1;
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    presetn = 1'b1;
    armed = 1'b1;

    start = $realtime;
    while (!(tl_ready === 1'b1 && dl_ready === 1'b1) && $realtime - start < 5000)
      #1;
    if (!(tl_ready === 1'b1 && dl_ready === 1'b1))
      report("tl_ready and dl_ready did not rise after reset");
    else
      $display("rate_pulse: links ready at %0.3f ns", $realtime);
    $fflush;

    apb_access(1'b0, 12'h000, 32'h0, read_data, error);
    if (error || read_data != 32'h4D52_5345)
      report($sformatf("ID read %h pslverr %0d", read_data, error));
    apb_write(12'h404, 32'h0001_0001);
    apb_write(12'h400, 32'h0000_0001);
    credits = 2;

    // Gen4, then Gen3, then Gen4 again, each with host writes still queued at the switch
    packets_queued = PACKETS_PER_RATE;
    start = $realtime;
    while (packet < packets_queued && $realtime - start < TIMEOUT_NS)
      #1;
    switch_rate(1'b1);

    packets_queued += PACKETS_PER_RATE;
    start = $realtime;
    while (packet < packets_queued && $realtime - start < TIMEOUT_NS)
      #1;
    switch_rate(1'b0);

    packets_queued += PACKETS_PER_RATE;
    start = $realtime;
    while (completions < PACKETS && $realtime - start < TIMEOUT_NS)
      #1;
    if (completions != PACKETS)
      report($sformatf("%0d completions of %0d after %0.0f ns", completions, PACKETS, TIMEOUT_NS));
    #200;

    // host memory against the frames sent
    for (int offset = 0; offset < MEMORY_BYTES; offset++) begin
      if (!written[offset])
        report($sformatf("host byte %h never written", BUFFER_BASE + 64'(offset)));
      else if (memory[offset] !== payload_byte(offset / BUFFER_BYTES, offset % BUFFER_BYTES))
        report($sformatf("host byte %h is %h, expected %h", BUFFER_BASE + 64'(offset), memory[offset],
                         payload_byte(offset / BUFFER_BYTES, offset % BUFFER_BYTES)));
    end

    $display("rate_pulse: packets %0d, completions %0d, credits %0d, AXI writes %0d, switches %0d", packet,
             completions, credit_messages, writes_issued, switches);
    $display("rate_pulse: beats sent %0d, W beats written %0d, host bytes written %0d of %0d", beats_sent,
             beats_taken, bytes_written(), MEMORY_BYTES);
    $display("rate_pulse: edges %0d, unknown %0d, high pulses over 0.9 ns %0d", edges, unknown, long_high_pulses);
    $display("rate_pulse: shortest high %0.3f ns at %0.3f ns", shortest_high, shortest_high_at);
    $display("rate_pulse: shortest low %0.3f ns at %0.3f ns", shortest_low, shortest_low_at);
    $display("rate_pulse end: %0d errors", errors);
    $finish;
  end

endmodule
