module rse_limit_hold (
  input  logic         clk,
  input  logic         rst,

  input  logic         request,
  input  logic         below,
  input  logic [5:0]   request_ring,
  input  logic [9:0]   request_limit,

  input  logic [639:0] ring_uncovered,
  input  logic [127:0] ring_cached,
  input  logic         fill_write,
  input  logic [5:0]   fill_ring,

  input  logic         ring_enable_valid,
  input  logic [5:0]   ring_enable_ring,
  input  logic         ring_disable_valid,
  input  logic [5:0]   ring_disable_ring,

  output logic         limit_hold,
  output logic [63:0]  ring_starved
);

  localparam int LIMIT_WAIT = 4096;

  // A ring accepted at its limit under another ring's hold takes its turn
  // before the link opens again. Only the four beats taken behind the header
  // that raised the hold can bring such rings, so four entries never fill.
  localparam int QUEUE = 4;

  // descriptor fills, registered on arrival from the store
  logic       filled;
  logic [5:0] filled_ring;

  always_ff @(posedge clk) begin
    if (rst) begin
      filled <= 1'b0;
    end else begin
      filled <= fill_write;
    end
    filled_ring <= fill_ring;
  end

  // hold register
  logic       hold_raised;
  logic       hold_new;
  logic [5:0] hold_ring;
  logic [9:0] hold_limit;

  // held ring's count and cached descriptors, a cycle late
  logic [9:0] held_uncovered;
  logic       held_below;
  logic       held_short;

  assign held_uncovered = ring_uncovered[10*hold_ring +: 10];

  // a ring with nothing uncovered is let go, so that a limit of 0 does not hold the link for a whole wait
  always_ff @(posedge clk) begin
    held_below <= held_uncovered < hold_limit || held_uncovered == 10'd0;
    held_short <= ring_cached[2*hold_ring +: 2] < 2'd2;
  end

  // end of the hold
  logic        cleared;
  logic        refilled;
  logic        expired;
  logic        falls;
  logic        free;
  logic [11:0] wait_count;

  assign cleared = (ring_enable_valid && ring_enable_ring == hold_ring)
                || (ring_disable_valid && ring_disable_ring == hold_ring);
  assign refilled = filled && filled_ring == hold_ring;
  assign expired = hold_raised && !hold_new && held_short && !refilled && wait_count == 12'(LIMIT_WAIT - 1);
  assign falls = hold_raised && (cleared || (!hold_new && held_below) || expired);
  assign free = !hold_raised || falls;

  // queued holds
  logic [QUEUE-1:0] queued;
  logic [QUEUE-1:0][5:0] queued_ring;
  logic [QUEUE-1:0][9:0] queued_limit;
  logic [1:0]       queue_head;
  logic [1:0]       queue_tail;
  logic [QUEUE-1:0] queued_match;

  for (genvar entry = 0; entry < QUEUE; entry++) begin : g_match
    assign queued_match[entry] = queued[entry] && queued_ring[entry] == request_ring;
  end

  // requests of a starved ring, of the held ring or of a queued ring add nothing
  logic request_new;
  logic load;
  logic pop;
  logic push;
  logic [5:0] load_ring;
  logic [9:0] load_limit;

  assign request_new = request && !ring_starved[request_ring] && !(hold_raised && request_ring == hold_ring)
                    && queued_match == '0;
  assign pop = free && queued[queue_head];
  assign load = pop || (free && request_new);
  assign push = request_new && !(free && !queued[queue_head]);
  assign load_ring = pop ? queued_ring[queue_head] : request_ring;
  assign load_limit = pop ? queued_limit[queue_head] : request_limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      queued <= '0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
    end else begin
      if (pop) begin
        queued[queue_head] <= 1'b0;
        queue_head <= queue_head + 2'd1;
      end
      if (push) begin
        queued[queue_tail] <= 1'b1;
        queue_tail <= queue_tail + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queued_ring[queue_tail] <= request_ring;
      queued_limit[queue_tail] <= request_limit;
    end
  end

  // hold and wait
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_raised <= 1'b0;
      hold_new <= 1'b0;
    end else begin
      hold_raised <= load || (hold_raised && !falls);
      hold_new <= load;
    end
    if (load) begin
      hold_ring <= load_ring;
      hold_limit <= load_limit;
    end
  end

  always_ff @(posedge clk) begin
    if (load || refilled) begin
      wait_count <= 12'd0;
    end else if (hold_raised && !hold_new && held_short) begin
      wait_count <= wait_count + 12'd1;
    end
  end

  assign limit_hold = hold_raised;

  // starved flags
  // A descriptor alone does not end a ring's starvation, because each one
  // would let the ring raise another hold and grow past its bound. The ring
  // must first be accepted below its limit.
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_starved <= '0;
    end else begin
      for (int ring = 0; ring < 64; ring++) begin
        if ((below && request_ring == 6'(ring))
            || (ring_enable_valid && ring_enable_ring == 6'(ring))
            || (ring_disable_valid && ring_disable_ring == 6'(ring))) begin
          ring_starved[ring] <= 1'b0;
        end else if (expired && hold_ring == 6'(ring)) begin
          ring_starved[ring] <= 1'b1;
        end
      end
    end
  end

  // checks
  logic [63:0] expired_select;

  assign expired_select = expired ? 64'd1 << hold_ring : '0;

  // a flag rises only for the held ring, at the edge where its wait ran out
  assert property (@(posedge clk) disable iff (rst) (ring_starved & ~$past(ring_starved) & ~$past(expired_select)) == '0);

  // the hold and the queue name each ring once, and the queue waits only behind a hold
  assert property (@(posedge clk) disable iff (rst) (queued == '0) || hold_raised);
  assert property (@(posedge clk) disable iff (rst) !(push && queued == '1));

  for (genvar entry = 0; entry < QUEUE; entry++) begin : g_check
    assert property (@(posedge clk) disable iff (rst) !queued[entry] || queued_ring[entry] != hold_ring);
    for (genvar other = entry + 1; other < QUEUE; other++) begin : g_pair
      assert property (@(posedge clk) disable iff (rst)
        !(queued[entry] && queued[other] && queued_ring[entry] == queued_ring[other]));
    end
  end

endmodule
