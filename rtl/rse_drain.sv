module rse_drain (
  input  logic             clk,
  input  logic             rst,

  output logic [5:0]       select_ring,
  input  logic [8:0]       select_head,
  input  logic [1:0]       read_allowed,
  output logic             drain_read_valid,
  output logic [5:0]       drain_read_ring,
  output logic [8:0]       drain_read_line,
  input  logic [1:0][31:0] entry_data,
  input  logic [63:0]      ring_has_lines,
  input  logic [63:0]      ring_dropping,

  output logic             buffer_read_valid,
  output logic             buffer_read_bank,
  output logic [7:0]       buffer_read_row,
  input  logic [511:0]     buffer_read_data,

  input  logic [127:0]     ring_cached,
  input  logic             fill_busy,
  output logic             take_valid,
  output logic [5:0]       take_ring,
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
  output logic [5:0]       credit_ring,

  output logic             release_valid,
  output logic [5:0]       release_ring,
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
  logic [63:0] has_cached;

  for (genvar ring = 0; ring < 64; ring++) begin : g_cached
    assign has_cached[ring] = ring_cached[2*ring +: 2] != 2'd0;
  end

  // stage registers
  logic        candidate_valid;
  logic [5:0]  candidate_ring;
  logic [5:0]  last_pick;

  logic        request_valid;
  logic [5:0]  request_ring;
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
  logic        d2_drop;
  logic        d2_new_buffer;
  logic        d2_in_use;
  logic [5:0]  d2_first;
  logic [5:0]  d2_last;
  logic        d2_empty;
  logic        d2_end;
  logic [2:0]  d2_status;
  logic [57:0] d2_address;
  logic [9:0]  d2_index;
  logic [9:0]  d2_size;
  logic [15:0] d2_tag;
  logic [16:0] d2_bytes;
  logic        d2_lower;
  logic        d2_upper;
  logic        d2_uncovered;

  logic        d2_release;
  logic        beat_load;

  // ring arbitration
  logic [63:0] eligible;
  logic [63:0] eligible_after;
  logic [63:0] busy;
  logic [5:0]  pick;
  logic        pick_valid;
  logic        candidate_take;
  logic        request_done;

  always_comb begin
    busy = '0;
    if (candidate_valid) busy[candidate_ring] = 1'b1;
    if (request_valid)   busy[request_ring]   = 1'b1;
  end

  assign eligible       = ~busy & (returning | (ring_has_lines & (in_use | ring_dropping | has_cached)));
  assign eligible_after = eligible & ~((64'd2 << last_pick) - 64'd1);
  assign pick_valid     = |eligible;

  always_comb begin
    pick = 6'd0;
    if (|eligible_after) begin
      for (int ring = 63; ring >= 0; ring--) begin
        if (eligible_after[ring]) pick = 6'(ring);
      end
    end else begin
      for (int ring = 63; ring >= 0; ring--) begin
        if (eligible[ring]) pick = 6'(ring);
      end
    end
  end

  assign candidate_take = candidate_valid && (!request_valid || request_done);
  assign select_ring    = candidate_ring;

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
      candidate_ring  <= 6'd0;
      last_pick       <= 6'd63;
      request_valid   <= 1'b0;
    end else begin
      if (!candidate_valid || candidate_take) begin
        candidate_valid <= pick_valid;
        if (pick_valid) begin
          candidate_ring <= pick;
          last_pick      <= pick;
        end
      end
      if (candidate_take) begin
        request_valid <= 1'b1;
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
  logic       request_returning;
  logic       request_cached;
  logic       request_new_buffer;
  logic       request_uses_descriptor;
  logic       request_cancel;
  logic       pipe_free;
  logic       issue;
  operation_t request_operation;

  assign request_returning  = returning[request_ring];
  assign request_cached     = has_cached[request_ring];
  assign request_new_buffer = !request_returning && !in_use[request_ring] && !ring_dropping[request_ring];
  assign request_operation  = operation_t'(!request_returning ? OP_LINE : (request_cached ? OP_RETURN : OP_IDLE));
  assign request_uses_descriptor = request_new_buffer || (request_operation == OP_RETURN);

  // the arbiter can run on state that a commit changes a cycle later, so the request is checked again
  assign request_cancel = request_valid && !request_returning
                        && (!ring_has_lines[request_ring] || (request_new_buffer && !request_cached));

  assign pipe_free = !d1_valid && (!d2_valid || d2_release);

  assign issue = request_valid && !request_cancel && pipe_free && record_room && item_room
              && !(request_uses_descriptor && fill_busy)
              && ((request_operation != OP_LINE) || read_allowed[request_line[8]]);

  assign request_done = issue || request_cancel;
  assign take_wait    = request_valid && !request_cancel && request_uses_descriptor && fill_busy;

  assign drain_read_valid  = issue && (request_operation == OP_LINE);
  assign drain_read_ring   = request_ring;
  assign drain_read_line   = request_line;
  assign buffer_read_valid = drain_read_valid && !ring_dropping[request_ring];
  assign buffer_read_bank  = request_line[8];
  assign buffer_read_row   = request_line[7:0];
  assign take_valid        = issue && request_uses_descriptor;
  assign take_ring         = request_ring;
  assign credit_valid      = issue && request_new_buffer;
  assign credit_ring       = request_ring;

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

  assign entry = entry_data[d1_bank];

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
      d1_drop       <= (request_operation == OP_LINE) && ring_dropping[request_ring];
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
      d2_drop      <= d1_drop;
      d2_new_buffer <= d1_new_buffer;
      d2_in_use    <= in_use[d1_ring];
      d2_first     <= entry[14:9];
      d2_last      <= entry[20:15];
      d2_empty     <= entry[21];
      d2_end       <= entry[22];
      d2_status    <= entry[25:23];
      d2_uncovered <= (d1_operation == OP_LINE) && entry[26];
      if (d1_new_buffer || (d1_operation == OP_RETURN)) begin
        d2_address <= descriptor_data[63:6];
        d2_index   <= 10'd0;
        d2_size    <= descriptor_data[73:64];
        d2_tag     <= descriptor_data[95:80];
        d2_bytes   <= 17'd0;
      end else begin
        d2_address <= context_read[0][57:0];
        d2_index   <= context_read[1][9:0];
        d2_size    <= context_read[1][19:10];
        d2_tag     <= context_read[1][35:20];
        d2_bytes   <= context_read[1][52:36];
      end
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

  assign write_piece   = (d2_operation == OP_LINE) && !d2_drop && !d2_empty;
  assign line_complete = write_piece && (d2_last == 6'd63);
  assign buffer_full   = line_complete && (d2_index == d2_size);
  assign finish        = (d2_operation == OP_LINE) && !d2_drop && (buffer_full || d2_end);
  assign drop_marker   = (d2_operation == OP_LINE) && d2_drop && d2_empty && d2_end && (d2_status == 3'd5);
  assign bytes_now     = write_piece ? 17'({d2_index, d2_last}) + 17'd1 : d2_bytes;
  assign next_address  = d2_address + 58'(line_complete);
  assign next_index    = d2_index + 10'(line_complete);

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

  // an entry counted uncovered leaves, with the ring's buffer state after it
  assign release_valid  = d2_fresh && d2_uncovered;
  assign release_ring   = d2_ring;
  assign release_buffer = (d2_operation == OP_LINE) && !d2_drop && !finish;
  assign release_room   = d2_size - next_index;

  // ring state
  always_ff @(posedge clk) begin
    if (rst) begin
      in_use    <= '0;
      returning <= '0;
    end else begin
      if (issue && request_new_buffer) begin
        in_use[request_ring] <= 1'b1;
      end
      if (d2_fresh && (finish || drop_marker)) begin
        in_use[d2_ring] <= 1'b0;
      end
      if (d2_fresh && drop_marker) begin
        returning[d2_ring] <= 1'b1;
      end
      if (d2_fresh && (d2_operation == OP_IDLE)) begin
        returning[d2_ring] <= 1'b0;
      end
      if (ring_enable_valid) begin
        in_use[ring_enable_ring]    <= 1'b0;
        returning[ring_enable_ring] <= 1'b0;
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

endmodule
