module rse_tb_axi_slave (
  input  logic         clk_host,
  input  logic         host_rst_n,
  input  logic [3:0]   axi_awid,
  input  logic [63:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [3:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready
);
  import rse_tb_pkg::*;

  typedef struct {
    logic [63:0] address;
    int          beats;
    realtime     first_seen;
  } command_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strobe;
    logic         last;
  } beat_t;

  typedef struct {
    logic [63:0] address;
    logic [1:0]  response;
    longint      due;
  } response_t;

  // host memory, one 32-byte word per entry
  logic [255:0] memory[longint];

  command_t  commands[$];
  beat_t     beats[$];
  response_t responses[$];

  int      aw_percent = 100;
  int      w_percent = 100;
  int      b_latency = 16;
  realtime stall_until = 0;
  longint  cycle = 0;
  longint  error_line = -1;

  // trap for a two-beat write: hold wready after its first beat
  bit      trap_armed = 1'b0;
  bit      trap_beat_taken = 1'b0;
  bit      trapped = 1'b0;
  bit      trap_released = 1'b0;
  int      trap_extra_latency = 0;
  int      trap_write = -1;

  int      writes_done = 0;
  int      writes_seen = 0;
  bit      aw_fire = 1'b0;
  bit      w_fire = 1'b0;
  bit      b_fire = 1'b0;
  bit      aw_was_valid = 1'b0;
  realtime aw_first_seen = 0;
  logic [63:0] aw_address;
  logic [7:0] aw_length;
  realtime aw_issued;
  beat_t   w_beat;
  int      w_bursts_started = 0;
  bit      w_in_burst = 1'b0;

  // longest run of W beats in consecutive cycles, since the case last read it
  int      w_run = 0;
  int      w_longest = 0;

  initial begin
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_bid = '0;
    axi_bresp = '0;
    axi_bvalid = 1'b0;
  end

  function automatic bit idle();
    return commands.size() == 0 && beats.size() == 0 && responses.size() == 0 && !axi_bvalid;
  endfunction

  task automatic clear();
    commands.delete();
    beats.delete();
    responses.delete();
    trap_armed = 1'b0;
    trapped = 1'b0;
    trap_beat_taken = 1'b0;
    w_in_burst = 1'b0;
    w_bursts_started = writes_done;
    writes_seen = writes_done;
  endtask

  // pair commands with their beats in order
  task automatic complete_writes();
    while (commands.size() > 0) begin
      int n;
      int found;
      response_t response;
      found = -1;
      for (int k = 0; k < beats.size(); k++)
        if (beats[k].last) begin
          found = k;
          break;
        end
      if (found < 0)
        return;
      n = found + 1;
      if (n != commands[0].beats)
        fail($sformatf("write to %h has %0d beats for awlen %0d", commands[0].address, n, commands[0].beats - 1));
      response.address = commands[0].address;
      response.response = 2'b00;
      response.due = cycle + longint'(b_latency);
      for (int k = 0; k < n; k++) begin
        logic [63:0] address;
        longint word;
        address = commands[0].address + 64'(32 * k);
        word = longint'(address >> 5);
        if (!memory.exists(word))
          memory[word] = '0;
        for (int i = 0; i < 32; i++)
          if (beats[0].strobe[i])
            memory[word][8 * i +: 8] = beats[0].data[8 * i +: 8];
        murrelet_rse_tb.u_scoreboard.host_write(address, beats[0].data, beats[0].strobe);
        if (error_line >= 0 && longint'(address >> 6) == error_line) begin
          response.response = 2'b10;
          error_line = -1;
        end
        void'(beats.pop_front());
      end
      if (writes_done == trap_write)
        response.due = cycle + longint'(trap_extra_latency);
      if (responses.size() > 0 && response.due <= responses[$].due)
        response.due = responses[$].due + 1;
      responses.push_back(response);
      void'(commands.pop_front());
      writes_done++;
    end
  endtask

  task automatic step();

    if (aw_fire) begin
      command_t command;
      command.address = aw_address;
      command.beats = int'(aw_length) + 1;
      command.first_seen = aw_issued;
      commands.push_back(command);
      murrelet_rse_tb.u_scoreboard.host_address(aw_address, int'(aw_length), aw_issued);
      writes_seen++;
      aw_fire = 1'b0;
    end
    if (w_fire) begin
      beat_t beat;
      beat = w_beat;
      beats.push_back(beat);
      if (trap_armed && !trap_beat_taken && !w_in_burst && !beat.last) begin
        trap_beat_taken = 1'b1;
        trap_write = w_bursts_started;
      end
      if (!w_in_burst)
        w_bursts_started++;
      w_in_burst = !beat.last;
      w_fire = 1'b0;
    end
    if (b_fire) begin
      murrelet_rse_tb.u_scoreboard.host_response(responses[0].address);
      void'(responses.pop_front());
      b_fire = 1'b0;
    end

    if (trap_armed && trap_beat_taken && !trapped && writes_seen > trap_write)
      trapped = 1'b1;
    if (trap_released) begin
      trap_armed = 1'b0;
      trap_released = 1'b0;
      trap_beat_taken = 1'b0;
    end

    complete_writes();

    // awvalid rising marks when the design issued an address
    if (axi_awvalid && !aw_was_valid)
      aw_first_seen = $realtime;
    aw_was_valid = axi_awvalid;

    axi_awready = $realtime >= stall_until && chance(aw_percent);
    axi_wready = $realtime >= stall_until && chance(w_percent) && !(trap_armed && trap_beat_taken);
    axi_bvalid = responses.size() > 0 && responses[0].due <= cycle;
    axi_bresp = axi_bvalid ? responses[0].response : 2'b00;
    axi_bid = '0;

    // the transfer happens at the next rising edge with the values seen now
    aw_fire = axi_awvalid && axi_awready;
    w_fire = axi_wvalid && axi_wready;
    b_fire = axi_bvalid && axi_bready;
    w_run = w_fire ? w_run + 1 : 0;
    if (w_run > w_longest)
      w_longest = w_run;
    aw_address = axi_awaddr;
    aw_length = axi_awlen;
    aw_issued = aw_first_seen;
    w_beat.data = axi_wdata;
    w_beat.strobe = axi_wstrb;
    w_beat.last = axi_wlast;
    if (aw_fire)
      aw_was_valid = 1'b0;
  endtask

  always begin
    @(negedge clk_host);
    cycle++;

    if (!host_rst_n) begin
      clear();
      aw_fire = 1'b0;
      w_fire = 1'b0;
      b_fire = 1'b0;
      w_run = 0;
      aw_was_valid = 1'b0;
      // ready high through the reset and the first cycle after it
      axi_awready = 1'b1;
      axi_wready = 1'b1;
      axi_bvalid = 1'b0;
    end else begin
      step();
    end
  end

endmodule
