module rse_drain (
  input  logic             clk,
  input  logic             rst,

  output logic [5:0]       select_ring,
  input  logic [8:0]       select_head,
  input  logic [1:0]       read_allowed,
  output logic             drain_read_valid,
  output logic [5:0]       drain_read_ring,
  output logic [63:0]      drain_read_select,
  output logic [8:0]       drain_read_line,
  input  logic [1:0][31:0] entry_data,
  input  logic [63:0]      ring_dropping_next,
  input  logic [63:0]      ring_lines_next,

  output logic             buffer_read_valid,
  output logic             buffer_read_bank,
  output logic [7:0]       buffer_read_row,
  input  logic [511:0]     buffer_read_data,

  input  logic [63:0]      ring_cached_next,
  input  logic             fill_busy,
  output logic             take_valid,
  output logic [5:0]       take_ring,
  output logic [63:0]      take_select,
  output logic             take_wait,
  input  logic [127:0]     descriptor_data,

  input  logic             record_room,
  input  logic             item_room,
  output logic             record_valid,
  output logic             record_idle,
  output logic [5:0]       record_ring,
  output logic [15:0]      record_tag,
  output logic [2:0]       record_status,
  output logic             record_end,
  output logic [16:0]      record_bytes,
  output logic             record_credit,
  output logic             item_valid,
  output logic [5:0]       item_ring,
  output logic             item_last,
  output logic             item_virtual,
  output logic             credit_valid,
  output logic [63:0]      credit_select,

  output logic             release_valid,
  output logic [63:0]      release_select,
  output logic             release_buffer,
  output logic [9:0]       release_room,

  input  logic             ring_enable_valid,
  input  logic [5:0]       ring_enable_ring,
  output logic [63:0]      ring_in_use,

  output logic             beat_valid,
  input  logic             beat_ready,
  output logic             beat_start,
  output logic [63:0]      beat_addr,
  output logic             beat_len,
  output logic [255:0]     beat_data,
  output logic [4:0]       beat_first,
  output logic [4:0]       beat_last
);

  typedef enum logic [1:0] {
    OP_LINE   = 2'd0,
    OP_RETURN = 2'd1,
    OP_IDLE   = 2'd2
  } operation_t;

  logic [63:0] in_use;
  logic [63:0] returning;

  // stage registers
  logic        candidate_valid;
  logic [5:0]  candidate_ring;
  logic [63:0] candidate_select;
  logic [5:0]  last_pick;

  logic        request_valid;
  logic [5:0]  request_ring;
  logic [63:0] request_select;
  logic [8:0]  request_line;

  logic        d1_valid;
  operation_t  d1_operation;
  logic [5:0]  d1_ring;
  logic        d1_bank;
  logic        d1_new_buffer;
  logic        d1_drop;

  logic        d2_valid;
  logic        d2_fresh;
  operation_t  d2_operation;
  logic [5:0]  d2_ring;
  logic [63:0] d2_select;
  logic        d2_drop;
  logic        d2_new_buffer;
  logic        d2_in_use;
  logic [5:0]  d2_first;
  logic [5:0]  d2_last;
  logic        d2_empty;
  logic        d2_end;
  logic [2:0]  d2_status;
  logic [57:0] d2_address;
  logic [57:0] d2_address_next;
  logic [31:0] d2_address_low_next;
  logic        d2_address_wrap;
  logic [9:0]  d2_index;
  logic [10:0] d2_index_next;
  logic [9:0]  d2_room;
  logic [9:0]  d2_room_less;
  logic [9:0]  d2_size;
  logic [15:0] d2_tag;
  logic [16:0] d2_bytes;
  logic        d2_lower;
  logic        d2_upper;

  logic        d2_release;
  logic        beat_load;

  // ring arbitration
  logic [63:0] eligible;
  logic [63:0] eligible_after;
  logic [63:0] busy;
  logic [63:0] above;
  logic [63:0] first_after;
  logic [63:0] first_any;
  logic [63:0] pick_select;
  logic [5:0]  pick;
  logic        pick_valid;
  logic        candidate_take;
  logic        request_done;

  assign busy = (candidate_valid ? candidate_select : '0) | (request_valid ? request_select : '0);

  assign above[0] = 1'b0;

  for (genvar ring = 1; ring < 64; ring++) begin : g_above
    assign above[ring] = 6'(ring) > last_pick;
  end

  // The pick works on readiness registered from the state after the last edge. A ring whose state
  // changed since is caught by the request checks and cancelled, which costs one request cycle.
  logic [63:0] ready;
  logic [63:0] ready_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= '0;
    end else begin
      ready <= ready_next;
    end
  end

  assign eligible       = ~busy & ready;
  assign eligible_after = eligible & above;
  assign pick_valid     = |eligible;
  assign first_after    = first_one(eligible_after);
  assign first_any      = first_one(eligible);
  assign pick_select    = (|eligible_after) ? first_after : first_any;
  assign pick           = encode(pick_select);

  assign candidate_take = candidate_valid && (!request_valid || request_done);
  assign select_ring    = candidate_ring;

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid  <= 1'b0;
      candidate_ring   <= 6'd0;
      candidate_select <= '0;
      last_pick        <= 6'd63;
      request_valid    <= 1'b0;
      request_select   <= '0;
    end else begin
      if (!candidate_valid || candidate_take) begin
        candidate_valid <= pick_valid;
        if (pick_valid) begin
          candidate_ring   <= pick;
          candidate_select <= pick_select;
          last_pick        <= pick;
        end
      end
      if (candidate_take) begin
        request_valid  <= 1'b1;
        request_select <= candidate_select;
      end else if (request_done) begin
        request_valid <= 1'b0;
      end
    end
    if (candidate_take) begin
      request_ring <= candidate_ring;
      request_line <= select_head;
    end
  end

  // request issue
  logic       request_new_buffer;
  logic       request_uses_descriptor;
  logic       request_cancel;
  logic       pipe_free;
  logic       issue;
  operation_t request_operation;

  logic       request_dropping;
  logic       request_stale;
  logic [5:0] request_checks;

  assign request_stale           = request_checks[0];
  assign request_dropping        = request_checks[1];
  assign request_new_buffer      = request_checks[2];
  assign request_uses_descriptor = request_checks[3];
  assign request_operation       = operation_t'(request_checks[5:4]);

  // the pick can run on state that a commit changes a cycle later, so the request is checked again
  assign request_cancel = request_valid && request_stale;

  assign pipe_free = !d1_valid && (!d2_valid || d2_release);

  assign issue = request_valid && !request_cancel && pipe_free && record_room && item_room
              && !(request_uses_descriptor && fill_busy)
              && ((request_operation != OP_LINE) || read_allowed[request_line[8]]);

  assign request_done = issue || request_cancel;
  assign take_wait    = request_valid && !request_cancel && request_uses_descriptor && fill_busy;

  assign drain_read_valid  = issue && (request_operation == OP_LINE);
  assign drain_read_ring   = request_ring;
  assign drain_read_select = request_select;
  assign drain_read_line   = request_line;
  assign buffer_read_valid = drain_read_valid && !request_dropping;
  assign buffer_read_bank  = request_line[8];
  assign buffer_read_row   = request_line[7:0];
  assign take_valid        = issue && request_uses_descriptor;
  assign take_ring         = request_ring;
  assign take_select       = request_select;
  assign credit_valid      = issue && request_new_buffer;
  assign credit_select     = request_select;

  // drain context, two macros
  logic [1:0][63:0] context_read;
  logic [1:0][63:0] context_write;
  logic             context_write_enable;

  for (genvar half = 0; half < 2; half++) begin : g_context
    rse_ram_context u_ram (
      .clk           (clk),
      .read_enable   (drain_read_valid),
      .read_address  (request_ring),
      .read_data     (context_read[half]),
      .write_enable  (context_write_enable),
      .write_address (d2_ring),
      .write_data    (context_write[half]),
      .write_mask    ({64{1'b1}})
    );
  end

  // macro outputs into stage 2
  logic [31:0] entry;
  logic        source_descriptor;
  logic [57:0] source_address;
  logic [9:0]  source_index;
  logic [9:0]  source_size;
  logic [15:0] source_tag;
  logic [16:0] source_bytes;

  assign entry = entry_data[d1_bank];

  // the increments are taken here, so the commit in stage 2 mostly selects; the address increment
  // is split, with its upper 26 bits finished in stage 2, because a 58-bit carry behind the macro
  // output does not fit the cycle
  // both sources are incremented and the result selected, which keeps the select out of the carry
  logic [31:0] descriptor_address_next;
  logic [31:0] context_address_next;

  assign descriptor_address_next = descriptor_data[37:6] + 32'd1;
  assign context_address_next    = context_read[0][31:0] + 32'd1;

  assign source_descriptor = d1_new_buffer || (d1_operation == OP_RETURN);
  assign source_address    = source_descriptor ? descriptor_data[63:6] : context_read[0][57:0];
  assign source_index      = source_descriptor ? 10'd0 : context_read[1][9:0];
  assign source_size       = source_descriptor ? descriptor_data[73:64] : context_read[1][19:10];
  assign source_tag        = source_descriptor ? descriptor_data[95:80] : context_read[1][35:20];
  assign source_bytes      = source_descriptor ? 17'd0 : context_read[1][52:36];

  always_ff @(posedge clk) begin
    if (rst) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= issue;
    end
    if (issue) begin
      d1_operation  <= request_operation;
      d1_ring       <= request_ring;
      d1_bank       <= request_line[8];
      d1_new_buffer <= request_new_buffer;
      d1_drop       <= (request_operation == OP_LINE) && request_dropping;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      d2_valid <= 1'b0;
      d2_fresh <= 1'b0;
      d2_lower <= 1'b0;
      d2_upper <= 1'b0;
    end else begin
      d2_fresh <= d1_valid;
      if (d1_valid) begin
        d2_valid <= 1'b1;
        d2_lower <= (d1_operation == OP_LINE) && !d1_drop && !entry[21] && !entry[14];
        d2_upper <= (d1_operation == OP_LINE) && !d1_drop && !entry[21] && entry[20];
      end else begin
        if (d2_release) begin
          d2_valid <= 1'b0;
        end
        if (beat_load) begin
          d2_lower <= 1'b0;
          d2_upper <= d2_upper && d2_lower;
        end
      end
    end
    if (d1_valid) begin
      d2_operation <= d1_operation;
      d2_ring      <= d1_ring;
      d2_select    <= decode(d1_ring);
      d2_drop      <= d1_drop;
      d2_new_buffer <= d1_new_buffer;
      d2_in_use    <= in_use[d1_ring];
      d2_first     <= entry[14:9];
      d2_last      <= entry[20:15];
      d2_empty     <= entry[21];
      d2_end       <= entry[22];
      d2_status    <= entry[25:23];
      d2_address      <= source_address;
      d2_address_low_next <= source_descriptor ? descriptor_address_next : context_address_next;
      d2_address_wrap     <= &source_address[31:0];
      d2_index        <= source_index;
      d2_index_next   <= 11'(source_index) + 11'd1;
      d2_size         <= source_size;
      d2_room         <= source_size - source_index;
      d2_room_less    <= source_size - source_index - 10'd1;
      d2_tag          <= source_tag;
      d2_bytes        <= source_bytes;
    end
  end

  // stage 2 commit
  logic        write_piece;
  logic        line_complete;
  logic        buffer_full;
  logic        finish;
  logic        drop_marker;
  logic [16:0] bytes_now;
  logic [57:0] next_address;
  logic [9:0]  next_index;

  assign d2_address_next = {d2_address[57:32] + 26'(d2_address_wrap), d2_address_low_next};

  assign write_piece   = (d2_operation == OP_LINE) && !d2_drop && !d2_empty;
  assign line_complete = write_piece && (d2_last == 6'd63);
  assign buffer_full   = line_complete && (d2_room == 10'd0);
  assign finish        = (d2_operation == OP_LINE) && !d2_drop && (buffer_full || d2_end);
  assign drop_marker   = (d2_operation == OP_LINE) && d2_drop && d2_empty && d2_end && (d2_status == 3'd5);
  assign bytes_now     = !write_piece   ? d2_bytes
                       : line_complete ? {d2_index_next, 6'd0}
                       : {1'b0, d2_index, d2_last + 6'd1};
  assign next_address  = line_complete ? d2_address_next : d2_address;
  assign next_index    = line_complete ? d2_index_next[9:0] : d2_index;

  assign context_write_enable = d2_fresh && (d2_operation == OP_LINE) && !d2_drop;
  assign context_write[0]     = {6'd0, next_address};
  assign context_write[1]     = {11'd0, bytes_now, d2_tag, d2_size, next_index};

  always_comb begin
    record_valid  = 1'b0;
    record_idle   = 1'b0;
    record_status = 3'd0;
    record_end    = 1'b1;
    record_bytes  = d2_bytes;
    item_valid    = 1'b0;
    item_last     = 1'b1;
    item_virtual  = 1'b1;
    if (d2_fresh) begin
      case (d2_operation)
        OP_LINE: begin
          if (!d2_drop) begin
            record_valid  = finish;
            record_status = d2_end ? d2_status : 3'd0;
            record_end    = d2_end;
            record_bytes  = bytes_now;
            item_valid    = write_piece || finish;
            item_last     = finish;
            item_virtual  = !write_piece;
          end else begin
            record_valid  = drop_marker && d2_in_use;
            record_status = 3'd5;
            item_valid    = drop_marker && d2_in_use;
          end
        end
        OP_RETURN: begin
          record_valid  = 1'b1;
          record_status = 3'd5;
          item_valid    = 1'b1;
        end
        default: begin
          record_valid = 1'b1;
          record_idle  = 1'b1;
          item_valid   = 1'b1;
        end
      endcase
    end
  end

  assign record_ring = d2_ring;
  assign record_tag  = d2_tag;
  assign item_ring   = d2_ring;

  // a zero-byte completion that took its own descriptor waits for that credit
  assign record_credit = d2_new_buffer && d2_empty;

  // an entry leaves, with the ring's buffer state after it
  assign release_valid  = d2_fresh && (d2_operation == OP_LINE);
  assign release_select = d2_select;
  assign release_buffer = (d2_operation == OP_LINE) && !d2_drop && !finish;
  assign release_room   = line_complete ? d2_room_less : d2_room;

  // request checks, looked up a cycle early on the ring state after the edge; a ring issued in this
  // cycle never sits in the request in the next one, so its own updates are left out
  logic [63:0] in_use_next;
  logic [63:0] returning_next;
  logic [4:0]  candidate_flags_next;
  logic [4:0]  request_flags_next;

  always_comb begin
    for (int ring = 0; ring < 64; ring++) begin
      logic enabled;
      logic committed;
      enabled   = ring_enable_valid && (ring_enable_ring == 6'(ring));
      committed = d2_fresh && d2_select[ring];
      in_use_next[ring]    = in_use[ring] && !enabled && !(committed && (finish || drop_marker));
      returning_next[ring] = !enabled && !(committed && (d2_operation == OP_IDLE))
                          && (returning[ring] || (committed && drop_marker));
    end
  end

  assign candidate_flags_next = {|(ring_lines_next & candidate_select),
                                 |(ring_dropping_next & candidate_select),
                                 |(in_use_next & candidate_select),
                                 |(ring_cached_next & candidate_select),
                                 |(returning_next & candidate_select)};
  assign request_flags_next   = {|(ring_lines_next & request_select),
                                 |(ring_dropping_next & request_select),
                                 |(in_use_next & request_select),
                                 |(ring_cached_next & request_select),
                                 |(returning_next & request_select)};

  always_ff @(posedge clk) begin
    request_checks <= candidate_take ? checks(candidate_flags_next) : checks(request_flags_next);
  end

  for (genvar ring = 0; ring < 64; ring++) begin : g_ready
    assign ready_next[ring] = returning_next[ring]
                           || (ring_lines_next[ring] && (in_use_next[ring] || ring_dropping_next[ring] || ring_cached_next[ring]));
  end

  // ring state
  always_ff @(posedge clk) begin
    if (rst) begin
      in_use    <= '0;
      returning <= '0;
    end else begin
      for (int ring = 0; ring < 64; ring++) begin
        logic enabled;
        logic committed;
        enabled   = ring_enable_valid && (ring_enable_ring == 6'(ring));
        committed = d2_fresh && d2_select[ring];
        if (enabled || (committed && (finish || drop_marker))) begin
          in_use[ring] <= 1'b0;
        end else if (issue && request_new_buffer && request_select[ring]) begin
          in_use[ring] <= 1'b1;
        end
        if (enabled || (committed && (d2_operation == OP_IDLE))) begin
          returning[ring] <= 1'b0;
        end else if (committed && drop_marker) begin
          returning[ring] <= 1'b1;
        end
      end
    end
  end

  assign ring_in_use = in_use;

  // beats to the write FIFO
  logic beats_left;

  assign beat_load  = d2_valid && (d2_lower || d2_upper) && (!beat_valid || beat_ready);
  assign beats_left = (d2_lower && d2_upper) || ((d2_lower || d2_upper) && !beat_load);
  assign d2_release = d2_valid && !beats_left;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else if (beat_load) begin
      beat_valid <= 1'b1;
    end else if (beat_ready) begin
      beat_valid <= 1'b0;
    end
    if (beat_load) begin
      if (d2_lower) begin
        beat_start <= 1'b1;
        beat_addr  <= {d2_address, 6'd0};
        beat_len   <= d2_upper;
        beat_data  <= buffer_read_data[255:0];
        beat_first <= d2_first[4:0];
        beat_last  <= d2_upper ? 5'd31 : d2_last[4:0];
      end else begin
        beat_start <= d2_first[5];
        beat_addr  <= {d2_address, 6'd32};
        beat_len   <= 1'b0;
        beat_data  <= buffer_read_data[511:256];
        beat_first <= d2_first[5] ? d2_first[4:0] : 5'd0;
        beat_last  <= d2_last[4:0];
      end
    end
  end

  // request checks decoded from the ring flags {lines, dropping, in use, cached, returning}
  function automatic logic [5:0] checks(input logic [4:0] flags);
    logic       returning;
    logic       cached;
    logic       in_use;
    logic       dropping;
    logic       has_lines;
    logic       new_buffer;
    operation_t operation;
    returning  = flags[0];
    cached     = flags[1];
    in_use     = flags[2];
    dropping   = flags[3];
    has_lines  = flags[4];
    new_buffer = !returning && !in_use && !dropping;
    operation  = operation_t'(!returning ? OP_LINE : (cached ? OP_RETURN : OP_IDLE));
    return {operation,
            new_buffer || (operation == OP_RETURN),
            new_buffer,
            dropping,
            !returning && (!has_lines || (new_buffer && !cached))};
  endfunction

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

  function automatic logic [5:0] encode(input logic [63:0] select);
    logic [5:0] result;
    result = 6'd0;
    for (int ring = 0; ring < 64; ring++) begin
      result = result | (select[ring] ? 6'(ring) : 6'd0);
    end
    return result;
  endfunction

  function automatic logic [63:0] decode(input logic [5:0] ring);
    return 64'd1 << ring;
  endfunction

endmodule
