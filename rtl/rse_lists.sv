module rse_lists (
  input  logic             clk,
  input  logic             rst,

  input  logic             line_valid,
  output logic             line_ready,
  input  logic [5:0]       line_ring,
  input  logic [511:0]     line_data,
  input  logic [5:0]       line_first,
  input  logic [5:0]       line_last,
  input  logic             line_empty,
  input  logic             line_end,
  input  logic [2:0]       line_status,

  input  logic             ring_enable_valid,
  input  logic [5:0]       ring_enable_ring,
  input  logic             ring_disable_valid,
  input  logic [5:0]       ring_disable_ring,

  output logic             buffer_write_valid,
  output logic             buffer_write_bank,
  output logic [7:0]       buffer_write_row,
  output logic [511:0]     buffer_write_data,

  input  logic [5:0]       select_ring,
  output logic [8:0]       select_head,
  output logic [1:0]       read_allowed,
  input  logic             drain_read_valid,
  input  logic [5:0]       drain_read_ring,
  input  logic [63:0]      drain_read_select,
  input  logic [8:0]       drain_read_line,
  output logic [1:0][31:0] entry_data,

  output logic [63:0]      ring_lines_next,
  output logic [63:0]      ring_enabled,
  output logic [63:0]      ring_dropping,
  output logic [63:0]      ring_dropping_next,
  output logic [9:0]       free_lines,
  output logic [639:0]     ring_lines,
  output logic             init_done,

  output logic [2:0][63:0] head_select,
  output logic [63:0]      append_select,
  output logic [5:0]       append_last,
  output logic             append_empty,
  output logic             append_end,
  input  logic [63:0]      append_hold
);

  localparam int SPARES = 4;

  // per-ring state
  logic [63:0]      enabled;
  logic [63:0]      dropping;
  logic [63:0]      has_tail;
  logic [63:0]      tail_wanted;
  logic [8:0]       head [64];
  logic [8:0]       tail [64];
  logic [9:0]       count [64];
  logic [63:0]      drained;

  // per-bank free state
  logic [1:0][7:0]  free_head;
  logic [1:0][8:0]  free_count;
  logic [7:0]       spare [2][SPARES];
  logic [1:0][1:0]  spare_read;
  logic [1:0][1:0]  spare_write;
  logic [1:0][2:0]  spare_count;
  logic [1:0]       push_pending;
  logic [1:0][7:0]  push_row;
  logic [1:0]       refill_pending;
  logic [1:0]       head_pending;
  logic [1:0][5:0]  head_ring;

  logic             init_active;
  logic [7:0]       init_row;
  logic [9:0]       free_total;
  logic             bank_toggle;

  logic             list_write_valid;
  logic             list_write_bank;
  logic [7:0]       list_write_row;
  logic [25:0]      list_write_entry;
  logic [63:0]      list_write_select;

  // line input, two entries so that line_ready comes from a flop
  logic [1:0]       held_valid;
  logic [63:0]      held_select [2];
  logic [511:0]     held_data [2];
  logic [5:0]       held_first [2];
  logic [5:0]       held_last [2];
  logic             held_empty [2];
  logic             held_end [2];
  logic [2:0]       held_status [2];
  logic             push;
  logic             advance;
  logic [1:0]       held_valid_next;

  // arrival decision on the first entry
  logic             head_dropping;
  logic             head_enabled;
  logic             head_has_tail;
  logic             head_tail_wanted;
  logic             final_marker;
  logic             store_final;
  logic             hold_final;
  logic             discard;
  logic             store_line;
  logic [1:0]       spare_ready;
  logic             alloc_possible;
  logic             alloc_bank;
  logic [8:0]       alloc_line;
  logic             enable_alloc;
  logic [63:0]      tail_choice;
  logic             tail_choice_valid;
  logic [63:0]      tail_first;
  logic             repeat_ring;
  logic             take;
  logic             store;
  logic             alloc_take;
  logic [8:0]       store_tail;

  assign head_dropping    = |(dropping & held_select[0]);
  assign head_enabled     = |(enabled & held_select[0]);
  assign head_has_tail    = |(has_tail & held_select[0]);
  assign head_tail_wanted = |(tail_wanted & held_select[0]);

  assign final_marker = held_empty[0] && held_end[0] && (held_status[0] == 3'd5);
  assign store_final  = head_dropping && final_marker && head_has_tail;
  assign hold_final   = head_dropping && final_marker && !head_has_tail && head_tail_wanted;
  assign discard      = (head_dropping || !head_enabled) && !store_final && !hold_final;
  assign store_line   = !head_dropping && head_enabled && head_has_tail;

  assign spare_ready[0] = spare_count[0] != 3'd0;
  assign spare_ready[1] = spare_count[1] != 3'd0;
  assign alloc_possible = |spare_ready;
  assign alloc_bank     = spare_ready[1] && (bank_toggle || !spare_ready[0]);
  assign alloc_line     = {alloc_bank, spare[alloc_bank][spare_read[alloc_bank]]};

  // enabled rings waiting for a tail, chosen a cycle ahead; the ring just chosen sits out one
  // round, since its wanted bit clears only as the choice is used
  assign tail_first = first_one(tail_wanted & ~tail_choice);

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_choice       <= '0;
      tail_choice_valid <= 1'b0;
    end else begin
      tail_choice       <= tail_first;
      tail_choice_valid <= |tail_first;
    end
  end

  // a pending enable takes the spare line first, so an arrival waits one cycle
  assign enable_alloc = init_done && tail_choice_valid && alloc_possible;

  // An entry of the ring whose entry is being written in this cycle waits one cycle, and so does one
  // that the store holds back. The store then places every entry from state that a write of the same
  // ring can no longer change, which lets it look the placement up a cycle ahead.
  assign repeat_ring = |((list_write_select | append_hold) & held_select[0]);

  assign take       = held_valid[0] && init_done
                   && (discard || ((store_final || (store_line && alloc_possible && !enable_alloc)) && !repeat_ring));
  assign store      = take && (store_final || store_line);
  assign alloc_take = enable_alloc || (take && store_line);

  always_comb begin
    store_tail = 9'd0;
    for (int ring = 0; ring < 64; ring++) begin
      store_tail = store_tail | (held_select[0][ring] ? tail[ring] : 9'd0);
    end
  end

  assign buffer_write_valid = store && !held_empty[0];
  assign buffer_write_bank  = store_tail[8];
  assign buffer_write_row   = store_tail[7:0];
  assign buffer_write_data  = held_data[0];

  // input entries
  assign push    = line_valid && line_ready;
  assign advance = !held_valid[0] || take;

  always_comb begin
    held_valid_next = held_valid;
    if (advance) begin
      held_valid_next[0] = held_valid[1] || push;
      held_valid_next[1] = held_valid[1] && push;
    end else if (push) begin
      held_valid_next[1] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 2'b00;
      line_ready <= 1'b0;
    end else begin
      held_valid <= held_valid_next;
      line_ready <= init_done && !(&held_valid_next);
    end

    // the late take only enables the load, and the source is chosen from flops
    if (advance && (held_valid[1] || push)) begin
      held_select[0] <= held_valid[1] ? held_select[1] : decode(line_ring);
      held_data[0]   <= held_valid[1] ? held_data[1] : line_data;
      held_first[0]  <= held_valid[1] ? held_first[1] : line_first;
      held_last[0]   <= held_valid[1] ? held_last[1] : line_last;
      held_empty[0]  <= held_valid[1] ? held_empty[1] : line_empty;
      held_end[0]    <= held_valid[1] ? held_end[1] : line_end;
      held_status[0] <= held_valid[1] ? held_status[1] : line_status;
    end

    // The second entry loads on every push, since it is read only while valid. Its enable then
    // comes from flops, not through the late take to 600 gated flops across the store.
    if (push) begin
      held_select[1] <= decode(line_ring);
      held_data[1]   <= line_data;
      held_first[1]  <= line_first;
      held_last[1]   <= line_last;
      held_empty[1]  <= line_empty;
      held_end[1]    <= line_end;
      held_status[1] <= line_status;
    end
  end

  // Copies of the head entry's ring feed the store's placement lookahead, which loads each bit
  // about forty times. The keep stops synthesis from merging them with the held entry's own flops.
  for (genvar copy = 0; copy < 3; copy++) begin : g_head_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (advance && (held_valid[1] || push)) begin
        head_select[copy] <= held_valid[1] ? held_select[1] : decode(line_ring);
      end
    end
  end

  // list port arbitration
  logic [1:0]       port_init;
  logic [1:0]       port_arrival;
  logic [1:0]       port_drain;
  logic [1:0]       port_spill;
  logic [1:0]       port_refill;
  logic [1:0]       alloc_pop;
  logic [1:0][7:0]  spill_row;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic        enable;
    logic        write_enable;
    logic [7:0]  address;
    logic [31:0] write_data;

    assign alloc_pop[bank]    = alloc_take && (alloc_bank == bank[0]);
    assign spill_row[bank]    = spare[bank][spare_read[bank]];
    assign port_init[bank]    = init_active;
    assign port_arrival[bank] = !init_active && list_write_valid && (list_write_bank == bank[0]);
    assign port_drain[bank]   = !init_active && !port_arrival[bank] && drain_read_valid && (drain_read_line[8] == bank[0]);
    assign port_spill[bank]   = init_done && !port_arrival[bank] && !port_drain[bank]
                              && (spare_count[bank] >= 3'd3) && !refill_pending[bank] && !alloc_pop[bank];
    assign port_refill[bank]  = init_done && !port_arrival[bank] && !port_drain[bank] && !port_spill[bank]
                              && (3'(spare_count[bank] + 3'(push_pending[bank])) < 3'd2)
                              && (free_count[bank] != 9'd0) && !refill_pending[bank];

    assign read_allowed[bank] = init_done && !(list_write_valid && (list_write_bank == bank[0]))
                              && (3'(spare_count[bank] + 3'(push_pending[bank])) < 3'(SPARES));

    always_comb begin
      enable       = 1'b1;
      write_enable = 1'b0;
      address      = free_head[bank];
      write_data   = 32'd0;
      if (port_init[bank]) begin
        write_enable = 1'b1;
        address      = init_row;
        write_data   = {23'd0, bank[0], 8'(init_row + 8'd1)};
      end else if (port_arrival[bank]) begin
        write_enable = 1'b1;
        address      = list_write_row;
        write_data   = {6'd0, list_write_entry};
      end else if (port_drain[bank]) begin
        address      = drain_read_line[7:0];
      end else if (port_spill[bank]) begin
        write_enable = 1'b1;
        address      = spill_row[bank];
        write_data   = {23'd0, bank[0], free_head[bank]};
      end else if (!port_refill[bank]) begin
        enable       = 1'b0;
      end
    end

    rse_ram_list u_ram (
      .clk          (clk),
      .enable       (enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_data),
      .read_data    (entry_data[bank])
    );

    // free list and spare lines
    always_ff @(posedge clk) begin
      if (rst) begin
        free_head[bank]      <= 8'd0;
        free_count[bank]     <= 9'd0;
        spare_read[bank]     <= 2'd0;
        spare_write[bank]    <= 2'd0;
        spare_count[bank]    <= 3'd0;
        push_pending[bank]   <= 1'b0;
        refill_pending[bank] <= 1'b0;
        head_pending[bank]   <= 1'b0;
      end else begin
        push_pending[bank]   <= port_drain[bank] || port_refill[bank];
        refill_pending[bank] <= port_refill[bank];
        head_pending[bank]   <= port_drain[bank];

        if (init_active && (init_row == 8'd255)) begin
          free_head[bank]  <= 8'd0;
          free_count[bank] <= 9'd256;
        end else if (port_spill[bank]) begin
          free_head[bank]  <= spill_row[bank];
          free_count[bank] <= free_count[bank] + 9'd1;
        end else if (port_refill[bank]) begin
          free_count[bank] <= free_count[bank] - 9'd1;
        end
        if (refill_pending[bank]) begin
          free_head[bank] <= entry_data[bank][7:0];
        end

        if (push_pending[bank]) begin
          spare[bank][spare_write[bank]] <= push_row[bank];
          spare_write[bank] <= spare_write[bank] + 2'd1;
        end
        if (alloc_pop[bank] || port_spill[bank]) begin
          spare_read[bank] <= spare_read[bank] + 2'd1;
        end
        spare_count[bank] <= spare_count[bank] + 3'(push_pending[bank]) - 3'(alloc_pop[bank]) - 3'(port_spill[bank]);
      end
      if (port_drain[bank]) begin
        push_row[bank]  <= drain_read_line[7:0];
        head_ring[bank] <= drain_read_ring;
      end else if (port_refill[bank]) begin
        push_row[bank]  <= free_head[bank];
      end
    end
  end

  // initialization
  always_ff @(posedge clk) begin
    if (rst) begin
      init_active <= 1'b1;
      init_row    <= 8'd0;
      init_done   <= 1'b0;
    end else if (init_active) begin
      init_row <= init_row + 8'd1;
      if (init_row == 8'd255) begin
        init_active <= 1'b0;
        init_done   <= 1'b1;
      end
    end
  end

  // list write register
  always_ff @(posedge clk) begin
    if (rst) begin
      list_write_valid  <= 1'b0;
      list_write_select <= '0;
    end else begin
      list_write_valid  <= store;
      list_write_select <= store ? held_select[0] : '0;
    end
    if (store) begin
      list_write_bank  <= store_tail[8];
      list_write_row   <= store_tail[7:0];
      list_write_entry <= {held_status[0], held_end[0], held_empty[0], held_last[0], held_first[0],
                           store_final ? 9'd0 : alloc_line};
    end
  end

  // the issue decision is late in its cycle, so a head read lowers the line count a cycle later,
  // on the edge that also returns the freed line to free_lines
  always_ff @(posedge clk) begin
    if (rst) begin
      drained <= '0;
    end else begin
      drained <= drain_read_valid ? drain_read_select : '0;
    end
  end

  // ring lists
  always_ff @(posedge clk) begin
    if (rst) begin
      enabled     <= '0;
      dropping    <= '0;
      has_tail    <= '0;
      tail_wanted <= '0;
      bank_toggle <= 1'b0;
      for (int ring = 0; ring < 64; ring++) begin
        count[ring] <= 10'd0;
      end
    end else begin
      if (alloc_take) begin
        bank_toggle <= !alloc_bank;
      end

      for (int ring = 0; ring < 64; ring++) begin
        logic line_in;
        logic line_out;
        line_in  = list_write_select[ring];
        line_out = drained[ring];
        if (line_in && !line_out) begin
          count[ring] <= count[ring] + 10'd1;
        end else if (line_out && !line_in) begin
          count[ring] <= count[ring] - 10'd1;
        end

        if (store && held_select[0][ring]) begin
          has_tail[ring] <= !store_final;
          tail[ring]     <= alloc_line;
        end

        if (enable_alloc && tail_choice[ring]) begin
          has_tail[ring]    <= 1'b1;
          tail_wanted[ring] <= 1'b0;
          tail[ring]        <= alloc_line;
          head[ring]        <= alloc_line;
        end
      end

      if (ring_disable_valid) begin
        enabled[ring_disable_ring]  <= 1'b0;
        dropping[ring_disable_ring] <= 1'b1;
      end
      if (ring_enable_valid) begin
        enabled[ring_enable_ring]  <= 1'b1;
        dropping[ring_enable_ring] <= 1'b0;
        if (!has_tail[ring_enable_ring]) begin
          tail_wanted[ring_enable_ring] <= 1'b1;
        end
      end

      for (int bank = 0; bank < 2; bank++) begin
        if (head_pending[bank]) begin
          head[head_ring[bank]] <= 9'(entry_data[bank]);
        end
      end
    end
  end

  // free line count, tails excluded; lines waiting in the input entries are counted as taken,
  // since the arrival side's reserve does not cover them
  logic [9:0]      free_available;
  logic [9:0]      free_returned;
  logic [3:0][9:0] free_less;
  logic [1:0]      taken_count;

  // the sums are formed from early terms and the late take only selects one of them
  assign free_returned = free_total + 10'(head_pending[0]) + 10'(head_pending[1]);
  assign free_less[0]  = free_returned;
  assign free_less[1]  = free_returned - 10'd1;
  assign free_less[2]  = free_returned - 10'd2;
  assign free_less[3]  = free_returned - 10'd3;
  assign taken_count   = 2'(alloc_take) + 2'(held_valid_next[0]) + 2'(held_valid_next[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      free_total     <= 10'd0;
      free_available <= 10'd0;
    end else if (init_active && (init_row == 8'd255)) begin
      free_total     <= 10'd512;
      free_available <= 10'd512;
    end else begin
      free_total     <= alloc_take ? free_less[1] : free_less[0];
      free_available <= free_less[taken_count];
    end
  end

  // entry being written, for the store's placement
  assign append_select = list_write_select;
  assign append_last   = list_write_entry[20:15];
  assign append_empty  = list_write_entry[21];
  assign append_end    = list_write_entry[22];

  assign select_head   = head[select_ring];
  assign free_lines    = free_available;
  assign ring_enabled  = enabled;
  assign ring_dropping = dropping;

  for (genvar ring = 0; ring < 64; ring++) begin : g_ring
    assign ring_lines[10*ring +: 10] = count[ring];
  end

  // state after this edge, for the drain's request checks; a head read issued in this cycle is
  // left out, since the drain never checks that ring in the next cycle
  for (genvar ring = 0; ring < 64; ring++) begin : g_next
    logic line_in;
    logic line_out;
    assign line_in  = list_write_select[ring];
    assign line_out = drained[ring];
    assign ring_lines_next[ring] = (line_in && !line_out) || (count[ring] > 10'(line_out && !line_in));
    assign ring_dropping_next[ring] =
      !(ring_enable_valid && (ring_enable_ring == 6'(ring)))
      && (dropping[ring] || (ring_disable_valid && (ring_disable_ring == 6'(ring))));
  end

  // lowest set bit, eight groups of eight
  function automatic logic [63:0] first_one(input logic [63:0] request);
    logic [7:0]  group_any;
    logic [7:0]  group_first;
    logic [63:0] result;
    logic        seen;
    for (int group = 0; group < 8; group++) begin
      group_any[group] = |request[8*group +: 8];
    end
    seen = 1'b0;
    for (int group = 0; group < 8; group++) begin
      group_first[group] = group_any[group] && !seen;
      seen = seen || group_any[group];
    end
    for (int group = 0; group < 8; group++) begin
      logic lower;
      lower = 1'b0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        result[8*group + bit_index] = group_first[group] && request[8*group + bit_index] && !lower;
        lower = lower || request[8*group + bit_index];
      end
    end
    return result;
  endfunction

  function automatic logic [63:0] decode(input logic [5:0] ring);
    return 64'd1 << ring;
  endfunction

endmodule
