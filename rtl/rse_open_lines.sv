module rse_open_lines #(
  parameter int OPEN_LINES = 4
) (
  input  logic         clk,
  input  logic         rst,
  output logic         stall_ingress,
  output logic         stall_context,
  output logic         stall_aligner,

  input  logic [5:0]   a5_ring,

  input  logic         a6_valid,
  input  logic [5:0]   a6_ring,
  input  logic [127:0] a6_data,
  input  logic [63:0]  a6_enable_a,
  input  logic [63:0]  a6_enable_b,
  input  logic [5:0]   a6_offset,
  input  logic         a6_has_a,
  input  logic         a6_full_a,
  input  logic         a6_has_b,
  input  logic [5:0]   a6_last_a,
  input  logic [5:0]   a6_last_b,
  input  logic         a6_close,
  input  logic [2:0]   a6_close_status,
  input  logic         a6_disable,
  input  logic         a6_end,
  input  logic [2:0]   a6_end_status,

  output logic         line_valid,
  input  logic         line_ready,
  output logic [5:0]   line_ring,
  output logic [511:0] line_data,
  output logic [5:0]   line_first,
  output logic [5:0]   line_last,
  output logic         line_empty,
  output logic         line_end,
  output logic [2:0]   line_status
);

  localparam int QUEUE_DEPTH = 4;
  localparam int HELD_LIMIT = QUEUE_DEPTH + 1;
  localparam int STALL_COPIES = OPEN_LINES + 4;
  localparam logic [2:0] STATUS_GOOD = 3'd0;
  localparam logic [2:0] STATUS_DISABLED = 3'd5;

  // One beat releases at most two lines. The stall is registered and rises
  // when fewer than two of the five places in the queue and its output
  // register will be free, whatever the next beat needs, to keep the count
  // off the enables of the whole pipeline. It is built as equal copies: copy
  // e gates open-line entry e, the next one the queue, and the last three the
  // aligner, the context stages and the ingress.
  logic                    stall_next;
  logic [STALL_COPIES-1:0] stall_copy;
  logic [OPEN_LINES-1:0]   entry_fire;
  logic                    queue_fire;

  assign entry_fire = {OPEN_LINES{a6_valid}} & ~stall_copy[OPEN_LINES-1:0];
  assign queue_fire = a6_valid && !stall_copy[OPEN_LINES];
  assign stall_aligner = stall_copy[OPEN_LINES+1];
  assign stall_context = stall_copy[OPEN_LINES+2];
  assign stall_ingress = stall_copy[OPEN_LINES+3];

  logic [511:0] beat_line;
  assign beat_line = {4{a6_data}};

  // open line entries
  logic [OPEN_LINES-1:0] entry_valid;
  logic [5:0]            entry_ring [OPEN_LINES];
  logic [5:0]            entry_first [OPEN_LINES];
  logic [5:0]            entry_last [OPEN_LINES];
  logic [511:0]          entry_data [OPEN_LINES];

  // newer[i][j] is set when entry i was used after entry j
  logic [OPEN_LINES-1:0] newer [OPEN_LINES];

  // lookup, registered as the beat enters A6
  logic [OPEN_LINES-1:0] hit;
  logic                  hit_any;

  assign hit_any = |hit;

  // free entry and least recently used entry
  logic [OPEN_LINES-1:0] free_pick;
  logic                  free_any;
  logic [OPEN_LINES-1:0] victim;

  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int e = 0; e < OPEN_LINES; e++) begin
      free_pick[e] = !entry_valid[e] && !taken;
      taken = taken || !entry_valid[e];
    end
  end

  assign free_any = !(&entry_valid);

  always_comb begin
    for (int e = 0; e < OPEN_LINES; e++) begin
      victim[e] = 1'b1;
      for (int j = 0; j < OPEN_LINES; j++) begin
        if (j != e && newer[e][j]) begin
          victim[e] = 1'b0;
        end
      end
    end
  end

  // One entry is read per beat: the ring's own line, else the victim. An
  // eviction happens only when the ring has no line, so the two never compete.
  logic [OPEN_LINES-1:0] read_select;
  logic [511:0]          read_data;
  logic [5:0]            read_ring;
  logic [5:0]            read_first;
  logic [5:0]            read_last;

  always_comb begin
    read_data = '0;
    read_ring = '0;
    read_first = '0;
    read_last = '0;
    for (int e = 0; e < OPEN_LINES; e++) begin
      read_select[e] = hit_any ? hit[e] : victim[e];
      read_data = read_data | ({512{read_select[e]}} & entry_data[e]);
      read_ring = read_ring | ({6{read_select[e]}} & entry_ring[e]);
      read_first = read_first | ({6{read_select[e]}} & entry_first[e]);
      read_last = read_last | ({6{read_select[e]}} & entry_last[e]);
    end
  end

  // what the beat releases, in ring order: close or marker, line a, line b, eviction
  logic continue_line;
  logic flush_close;
  logic flush_end;
  logic marker;
  logic push_close;
  logic push_a;
  logic push_b;
  logic open_after;
  logic open_b;
  logic push_evict;
  logic [2:0] close_status;
  logic [5:0] first_a;
  logic       end_a;

  assign continue_line = hit_any && !a6_close;
  assign flush_close = a6_close && hit_any;
  assign flush_end = a6_end && !a6_has_a && hit_any;
  assign marker = a6_disable || (a6_close && !hit_any) || (a6_end && !a6_has_a && !hit_any);
  assign push_close = flush_close || flush_end || marker;
  assign push_a = a6_has_a && (a6_full_a || a6_end);
  assign push_b = a6_has_b && a6_end;
  assign open_after = a6_has_a && (a6_full_a ? (a6_has_b && !a6_end) : !a6_end);
  assign open_b = a6_full_a;
  assign push_evict = open_after && !hit_any && !free_any;

  assign close_status = a6_disable ? STATUS_DISABLED : (a6_close ? a6_close_status : a6_end_status);
  assign first_a = continue_line ? read_first : a6_offset;
  assign end_a = a6_end && !a6_has_b;

  // entry taking the line left open: the ring's own, else a free one, else the victim
  logic [OPEN_LINES-1:0] target;
  logic [63:0]           target_enable;
  logic [5:0]            target_first;
  logic [5:0]            target_last;

  always_comb begin
    for (int e = 0; e < OPEN_LINES; e++) begin
      target[e] = open_after && (hit_any ? hit[e] : (free_any ? free_pick[e] : victim[e]));
    end
  end

  assign target_enable = open_b ? a6_enable_b : a6_enable_a;
  assign target_first = open_b ? 6'd0 : first_a;
  assign target_last = open_b ? a6_last_b : a6_last_a;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      for (int e = 0; e < OPEN_LINES; e++) begin
        if (entry_fire[e] && target[e]) begin
          entry_valid[e] <= 1'b1;
        end else if (entry_fire[e] && hit[e]) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < OPEN_LINES; e++) begin
      if (entry_fire[e]) begin
        if (target[e]) begin
          entry_ring[e] <= a6_ring;
          entry_first[e] <= target_first;
          entry_last[e] <= target_last;
          for (int p = 0; p < 64; p++) begin
            if (target_enable[p]) begin
              entry_data[e][8*p +: 8] <= beat_line[8*p +: 8];
            end
          end
        end
      end
    end
  end

  // The beat behind is compared with the entries as this beat leaves them,
  // which keeps the ring compare out of the merge and queue paths.
  logic [OPEN_LINES-1:0] hit_next;
  logic [OPEN_LINES-1:0] lookup;

  always_comb begin
    for (int e = 0; e < OPEN_LINES; e++) begin
      if (entry_fire[e] && target[e]) begin
        hit_next[e] = a6_ring == a5_ring;
      end else if (entry_fire[e] && hit[e]) begin
        hit_next[e] = 1'b0;
      end else begin
        hit_next[e] = entry_valid[e] && entry_ring[e] == a5_ring;
      end
      lookup[e] = entry_valid[e] && entry_ring[e] == a6_ring;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hit <= '0;
    end else begin
      for (int e = 0; e < OPEN_LINES; e++) begin
        if (!stall_copy[e]) begin
          hit[e] <= hit_next[e];
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst) !a6_valid || hit == lookup);

  // the order starts as entry index, newest last
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < OPEN_LINES; i++) begin
        for (int j = 0; j < OPEN_LINES; j++) begin
          newer[i][j] <= i > j;
        end
      end
    end else begin
      for (int i = 0; i < OPEN_LINES; i++) begin
        for (int j = 0; j < OPEN_LINES; j++) begin
          if (entry_fire[i] && target[i] && i != j) begin
            newer[i][j] <= 1'b1;
          end else if (entry_fire[i] && target[j]) begin
            newer[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  // two queue slots, the second used only with the first
  logic         slot0_push;
  logic [5:0]   slot0_ring;
  logic [511:0] slot0_data;
  logic [5:0]   slot0_first;
  logic [5:0]   slot0_last;
  logic         slot0_empty;
  logic         slot0_end;
  logic [2:0]   slot0_status;
  logic         slot1_push;
  logic [5:0]   slot1_ring;
  logic [511:0] slot1_data;
  logic [5:0]   slot1_first;
  logic [5:0]   slot1_last;
  logic         slot1_end;
  logic [2:0]   slot1_status;

  assign slot0_push = push_close || push_a || push_evict;
  assign slot1_push = (push_close && push_a) || (push_a && push_b) || (push_evict && (push_close || push_a));

  // bytes outside a piece's range carry whatever the read entry held
  logic slot0_beat;
  logic slot1_beat;

  assign slot0_beat = push_a && !push_close;
  assign slot1_beat = push_close && push_a;

  always_comb begin
    for (int p = 0; p < 64; p++) begin
      slot0_data[8*p +: 8] = (slot0_beat && a6_enable_a[p]) ? beat_line[8*p +: 8] : read_data[8*p +: 8];
      slot1_data[8*p +: 8] = ((slot1_beat && a6_enable_a[p]) || push_b) ? beat_line[8*p +: 8] : read_data[8*p +: 8];
    end
  end

  always_comb begin
    if (push_close) begin
      slot0_ring = a6_ring;
      slot0_first = read_first;
      slot0_last = read_last;
      slot0_empty = marker;
      slot0_end = 1'b1;
      slot0_status = close_status;
    end else if (push_a) begin
      slot0_ring = a6_ring;
      slot0_first = first_a;
      slot0_last = a6_last_a;
      slot0_empty = 1'b0;
      slot0_end = end_a;
      slot0_status = end_a ? a6_end_status : STATUS_GOOD;
    end else begin
      slot0_ring = read_ring;
      slot0_first = read_first;
      slot0_last = read_last;
      slot0_empty = 1'b0;
      slot0_end = 1'b0;
      slot0_status = STATUS_GOOD;
    end
  end

  always_comb begin
    if (push_close && push_a) begin
      slot1_ring = a6_ring;
      slot1_first = first_a;
      slot1_last = a6_last_a;
      slot1_end = end_a;
      slot1_status = end_a ? a6_end_status : STATUS_GOOD;
    end else if (push_a && push_b) begin
      slot1_ring = a6_ring;
      slot1_first = 6'd0;
      slot1_last = a6_last_b;
      slot1_end = 1'b1;
      slot1_status = a6_end_status;
    end else begin
      slot1_ring = read_ring;
      slot1_first = read_first;
      slot1_last = read_last;
      slot1_end = 1'b0;
      slot1_status = STATUS_GOOD;
    end
  end

  // line queue
  logic [5:0]   queue_ring [QUEUE_DEPTH];
  logic [511:0] queue_data [QUEUE_DEPTH];
  logic [5:0]   queue_first [QUEUE_DEPTH];
  logic [5:0]   queue_last [QUEUE_DEPTH];
  logic         queue_empty [QUEUE_DEPTH];
  logic         queue_end [QUEUE_DEPTH];
  logic [2:0]   queue_status [QUEUE_DEPTH];
  logic [1:0]   head;
  logic [1:0]   tail;
  logic [2:0]   queued;
  logic         slot0_valid;
  logic         slot1_valid;
  logic         take;
  logic         pop;

  assign slot0_valid = queue_fire && slot0_push;
  assign slot1_valid = queue_fire && slot1_push;

  // the output register refills from the queue head whenever it is empty or taken
  assign take = (!line_valid || line_ready) && queued != 3'd0;
  assign pop = line_valid && line_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      queued <= '0;
    end else begin
      head <= head + 2'(take);
      tail <= tail + 2'(slot0_valid) + 2'(slot1_valid);
      queued <= queued + 3'(slot0_valid) + 3'(slot1_valid) - 3'(take);
    end
  end

  // Slot 0 goes to the tail and slot 1 behind it. The data select of an
  // entry depends on the tail alone, so the stall reaches only its enable.
  logic [QUEUE_DEPTH-1:0] queue_write;
  logic [QUEUE_DEPTH-1:0] queue_second;

  always_comb begin
    for (int q = 0; q < QUEUE_DEPTH; q++) begin
      queue_second[q] = tail != 2'(q);
      queue_write[q] = queue_second[q] ? slot1_valid && tail + 2'd1 == 2'(q) : slot0_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUE_DEPTH; q++) begin
      if (queue_write[q]) begin
        queue_ring[q] <= queue_second[q] ? slot1_ring : slot0_ring;
        queue_data[q] <= queue_second[q] ? slot1_data : slot0_data;
        queue_first[q] <= queue_second[q] ? slot1_first : slot0_first;
        queue_last[q] <= queue_second[q] ? slot1_last : slot0_last;
        queue_empty[q] <= !queue_second[q] && slot0_empty;
        queue_end[q] <= queue_second[q] ? slot1_end : slot0_end;
        queue_status[q] <= queue_second[q] ? slot1_status : slot0_status;
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= 1'b0;
    end else if (!line_valid || line_ready) begin
      line_valid <= queued != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      line_ring <= queue_ring[head];
      line_data <= queue_data[head];
      line_first <= queue_first[head];
      line_last <= queue_last[head];
      line_empty <= queue_empty[head];
      line_end <= queue_end[head];
      line_status <= queue_status[head];
    end
  end

  // stall
  logic [2:0] held;
  logic [2:0] held_next;

  assign held_next = held + 3'(slot0_valid) + 3'(slot1_valid) - 3'(pop);
  assign stall_next = held_next > 3'(HELD_LIMIT - 2);

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
    end else begin
      held <= held_next;
    end
  end

  // Each group of loads gets its own flop, all fed from stall_next. The keep
  // stops synthesis from merging the copies back into one flop.
  for (genvar k = 0; k < STALL_COPIES; k++) begin : gen_stall
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        stall_copy[k] <= 1'b0;
      end else begin
        stall_copy[k] <= stall_next;
      end
    end
  end

  // copies agree
  assert property (@(posedge clk) disable iff (rst) stall_copy == '0 || stall_copy == '1);

endmodule
