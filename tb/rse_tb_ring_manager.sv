module rse_tb_ring_manager (
  input  logic         clk_g4,
  input  logic         clk_g3,
  input  logic         gen3,
  input  logic         hold,
  input  logic         link_reset,
  output logic         dl_valid,
  output logic [127:0] dl_data,
  input  logic         dl_ready,
  input  logic         cl_valid,
  input  logic [63:0]  cl_data,
  output logic         cl_ready
);
  import rse_tb_pkg::*;

  // a forced entry goes out without a credit
  typedef logic [128:0] entry_t;
  entry_t pending[64][$];

  int  credits[64];
  bit  enabled[64];
  int  descriptors_sent[64];
  int  credits_received[64];
  int  credits_since_enable[64];
  int  ready_percent = 100;
  int  answer_delay[64];
  longint cycle = 0;
  int  next_ring = 0;
  bit  dl_fire = 1'b0;
  bit  cl_fire = 1'b0;
  int  sending_ring = 0;
  bit  sending_forced = 1'b0;
  logic [63:0] cl_message;

  // cycle from which each held credit may be used, oldest first
  longint usable[64][$];

  // tags taken by the engine, in order, until their credit comes back
  int  uncredited[64][$];
  bit  credited[int];

  initial begin
    dl_valid = 1'b0;
    dl_data = '0;
    cl_ready = 1'b0;
    for (int r = 0; r < 64; r++) begin
      credits[r] = 0;
      enabled[r] = 1'b0;
      descriptors_sent[r] = 0;
      credits_received[r] = 0;
      credits_since_enable[r] = 0;
      answer_delay[r] = 0;
    end
  end

  task automatic push_descriptor(input logic [127:0] word, input bit forced);
    int ring;
    ring = int'(word[101:96]);
    pending[ring].push_back({forced, word});
  endtask

  // the ring manager's view of RING_CONTROL
  task automatic ring_enabled(input int ring, input bit value);
    enabled[ring] = value;
    credits[ring] = value ? 2 : 0;
    usable[ring].delete();
    if (value) begin
      usable[ring].push_back(cycle);
      usable[ring].push_back(cycle);
      uncredited[ring].delete();
      credits_since_enable[ring] = 0;
    end
  endtask

  task automatic clear();
    for (int r = 0; r < 64; r++) begin
      pending[r].delete();
      uncredited[r].delete();
      usable[r].delete();
      credits[r] = 0;
      credits_since_enable[r] = 0;
      enabled[r] = 1'b0;
    end
  endtask

  function automatic bit idle();
    if (dl_valid)
      return 1'b0;
    for (int r = 0; r < 64; r++)
      if (pending[r].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_credits(input int ring, input int count);
    if (credits_since_enable[ring] != count)
      fail($sformatf("ring %0d returned %0d credits since it was enabled, expected %0d", ring,
                     credits_since_enable[ring], count));
  endtask

  task automatic report();
    for (int r = 0; r < 64; r++)
      if (descriptors_sent[r] > 0 || pending[r].size() > 0)
        note($sformatf("ring %0d: %0d descriptors sent, %0d credits back, %0d credits held, %0d waiting", r,
                       descriptors_sent[r], credits_received[r], credits[r], pending[r].size()));
  endtask

  function automatic int waiting();
    int count;
    count = 0;
    for (int r = 0; r < 64; r++)
      count += pending[r].size();
    return count;
  endfunction

  task automatic receive(input logic [63:0] message);
    int ring;
    ring = int'(message[61:56]);
    case (message[63:62])
      2'b10: begin
        if (message[55:0] != '0)
          fail($sformatf("credit message with nonzero fields: %h", message));
        credits_received[ring]++;
        if (uncredited[ring].size() > 0)
          credited[uncredited[ring].pop_front()] = 1'b1;
        else
          fail($sformatf("ring %0d returned a credit for no descriptor sent since it was enabled", ring));
        if (enabled[ring]) begin
          credits_since_enable[ring]++;
          credits[ring]++;
          // a descriptor that answers this credit goes out answer_delay cycles after its transfer
          usable[ring].push_back(cycle + longint'(answer_delay[ring]) - 1);
          if (credits[ring] > 2)
            fail($sformatf("ring %0d returned a credit for a descriptor it never took", ring));
        end
      end
      2'b01: begin
        if (message[34:17] != '0)
          fail($sformatf("completion with nonzero bits [34:17]: %h", message));
        // a disable returns cached descriptors that the drain never took, without credits
        if (message[39:36] != 4'd5 && !credited.exists(int'(message[55:40])))
          fail($sformatf("ring %0d completed tag %0d before the credit for that descriptor", ring,
                         int'(message[55:40])));
        murrelet_rse_tb.u_scoreboard.completion(message);
      end
      default:
        fail($sformatf("completion link message of unknown kind: %h", message));
    endcase
  endtask

  function automatic int choose();
    for (int k = 0; k < 64; k++) begin
      int r;
      r = (next_ring + k) % 64;
      if (pending[r].size() > 0 && (pending[r][0][128] || credits[r] > 0 && usable[r][0] <= cycle))
        return r;
    end
    return -1;
  endfunction

  always begin
    if (gen3)
      @(negedge clk_g3);
    else
      @(negedge clk_g4);
    cycle++;

    if (dl_fire) begin
      dl_valid = 1'b0;
      descriptors_sent[sending_ring]++;
      if (!sending_forced && !link_reset)
        uncredited[sending_ring].push_back(int'(dl_data[95:80]));
      dl_fire = 1'b0;
    end
    // a core reset that asserts before the rising edge cancels the transfer seen at the last falling edge
    if (cl_fire) begin
      if (!link_reset)
        receive(cl_message);
      cl_fire = 1'b0;
    end

    if (link_reset) begin
      clear();
      dl_valid = 1'b0;
    end else if (!dl_valid && !hold) begin
      int r;
      r = choose();
      if (r >= 0) begin
        entry_t entry;
        entry = pending[r].pop_front();
        if (!entry[128]) begin
          credits[r]--;
          void'(usable[r].pop_front());
        end
        sending_ring = r;
        sending_forced = entry[128];
        next_ring = (r + 1) % 64;
        dl_data = entry[127:0];
        dl_valid = 1'b1;
      end
    end

    cl_ready = !hold && !link_reset && chance(ready_percent);

    dl_fire = dl_valid && dl_ready;
    cl_fire = cl_valid && cl_ready;
    cl_message = cl_data;
  end

endmodule
