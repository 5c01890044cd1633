module rse_open_lines #(
  parameter int OPEN_LINES = 4
) (
  input  logic         clk,
  input  logic         rst,
  output logic         line_room,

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

  // The link takes a beat only after a cycle in which the queue and its
  // output register held at most ACCEPT_HELD lines. Up to eight beats can
  // still reach A6 after that cycle: five in A2 to A6, one at A1 and one
  // in the skid buffer or on its edge, and one taken in the cycle after,
  // since tl_ready is registered behind line_room. Each releases two lines
  // at most, so the queue and its output register need ACCEPT_HELD + 16.
  localparam int ACCEPT_HELD = 3;
  localparam int QUEUE_DEPTH = ACCEPT_HELD + 15;
  localparam int QUEUE_ROWS = QUEUE_DEPTH / 2;
  localparam logic [2:0] STATUS_GOOD = 3'd0;
  localparam logic [2:0] STATUS_DISABLED = 3'd5;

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
    end else if (a6_valid) begin
      for (int e = 0; e < OPEN_LINES; e++) begin
        if (target[e]) begin
          entry_valid[e] <= 1'b1;
        end else if (hit[e]) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < OPEN_LINES; e++) begin
      if (a6_valid && target[e]) begin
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

  // The beat behind is compared with the entries as this beat leaves them,
  // which keeps the ring compare out of the merge and queue paths.
  logic [OPEN_LINES-1:0] hit_next;
  logic [OPEN_LINES-1:0] lookup;

  always_comb begin
    for (int e = 0; e < OPEN_LINES; e++) begin
      if (a6_valid && target[e]) begin
        hit_next[e] = a6_ring == a5_ring;
      end else if (a6_valid && hit[e]) begin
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
      hit <= hit_next;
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
    end else if (a6_valid) begin
      for (int i = 0; i < OPEN_LINES; i++) begin
        for (int j = 0; j < OPEN_LINES; j++) begin
          if (target[i] && i != j) begin
            newer[i][j] <= 1'b1;
          end else if (target[j]) begin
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
  logic [5:0]   queue_ring [2][QUEUE_ROWS];
  logic [511:0] queue_data [2][QUEUE_ROWS];
  logic [5:0]   queue_first [2][QUEUE_ROWS];
  logic [5:0]   queue_last [2][QUEUE_ROWS];
  logic         queue_empty [2][QUEUE_ROWS];
  logic         queue_end [2][QUEUE_ROWS];
  logic [2:0]   queue_status [2][QUEUE_ROWS];
  logic         head_bank;
  logic [3:0]   head_row;
  logic         tail_bank;
  logic [3:0]   tail_row;
  logic [4:0]   queued;
  logic         slot0_valid;
  logic         slot1_valid;
  logic         take;
  logic         pop;

  function automatic logic [3:0] next_row(input logic [3:0] row);
    return (row == 4'(QUEUE_ROWS - 1)) ? 4'd0 : row + 4'd1;
  endfunction

  assign slot0_valid = a6_valid && slot0_push;
  assign slot1_valid = a6_valid && slot1_push;

  // the output register refills from the queue head whenever it is empty or taken
  assign take = (!line_valid || line_ready) && queued != 5'd0;
  assign pop = line_valid && line_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_bank <= 1'b0;
      head_row <= '0;
      tail_bank <= 1'b0;
      tail_row <= '0;
      queued <= '0;
    end else begin
      if (take) begin
        head_bank <= !head_bank;
        head_row <= head_bank ? next_row(head_row) : head_row;
      end
      if (slot1_valid) begin
        tail_row <= next_row(tail_row);
      end else if (slot0_valid) begin
        tail_bank <= !tail_bank;
        tail_row <= tail_bank ? next_row(tail_row) : tail_row;
      end
      queued <= queued + 5'(slot0_valid) + 5'(slot1_valid) - 5'(take);
    end
  end

  // Lines alternate between the two banks, so slot 0 goes to the tail's bank
  // and slot 1 to the other one, and each bank needs a single input select.
  logic         bank_write [2];
  logic [3:0]   bank_row [2];
  logic [5:0]   bank_ring [2];
  logic [511:0] bank_data [2];
  logic [5:0]   bank_first [2];
  logic [5:0]   bank_last [2];
  logic         bank_empty [2];
  logic         bank_end [2];
  logic [2:0]   bank_status [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (tail_bank == 1'(b)) begin
        bank_write[b] = slot0_valid;
        bank_row[b] = tail_row;
        bank_ring[b] = slot0_ring;
        bank_data[b] = slot0_data;
        bank_first[b] = slot0_first;
        bank_last[b] = slot0_last;
        bank_empty[b] = slot0_empty;
        bank_end[b] = slot0_end;
        bank_status[b] = slot0_status;
      end else begin
        bank_write[b] = slot1_valid;
        bank_row[b] = tail_bank ? next_row(tail_row) : tail_row;
        bank_ring[b] = slot1_ring;
        bank_data[b] = slot1_data;
        bank_first[b] = slot1_first;
        bank_last[b] = slot1_last;
        bank_empty[b] = 1'b0;
        bank_end[b] = slot1_end;
        bank_status[b] = slot1_status;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int q = 0; q < QUEUE_ROWS; q++) begin
        if (bank_write[b] && bank_row[b] == 4'(q)) begin
          queue_ring[b][q] <= bank_ring[b];
          queue_data[b][q] <= bank_data[b];
          queue_first[b][q] <= bank_first[b];
          queue_last[b][q] <= bank_last[b];
          queue_empty[b][q] <= bank_empty[b];
          queue_end[b][q] <= bank_end[b];
          queue_status[b][q] <= bank_status[b];
        end
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= 1'b0;
    end else if (!line_valid || line_ready) begin
      line_valid <= queued != 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      line_ring <= queue_ring[head_bank][head_row];
      line_data <= queue_data[head_bank][head_row];
      line_first <= queue_first[head_bank][head_row];
      line_last <= queue_last[head_bank][head_row];
      line_empty <= queue_empty[head_bank][head_row];
      line_end <= queue_end[head_bank][head_row];
      line_status <= queue_status[head_bank][head_row];
    end
  end

  // room for the link
  logic [4:0] held;
  logic [4:0] held_next;

  assign held_next = held + 5'(slot0_valid) + 5'(slot1_valid) - 5'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      line_room <= 1'b0;
    end else begin
      held <= held_next;
      line_room <= held_next <= 5'(ACCEPT_HELD);
    end
  end

  assert property (@(posedge clk) disable iff (rst) held_next <= 5'(QUEUE_DEPTH + 1));
  assert property (@(posedge clk) disable iff (rst) queued <= 5'(QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (rst) !slot1_valid || slot0_valid);

endmodule
