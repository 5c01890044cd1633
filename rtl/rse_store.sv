module rse_store (
  input  logic         clk,
  input  logic         rst,

  input  logic         line_valid,
  output logic         line_ready,
  input  logic [5:0]   line_ring,
  input  logic [511:0] line_data,
  input  logic [5:0]   line_first,
  input  logic [5:0]   line_last,
  input  logic         line_empty,
  input  logic         line_end,
  input  logic [2:0]   line_status,

  input  logic         ring_enable_valid,
  input  logic [5:0]   ring_enable_ring,
  input  logic         ring_disable_valid,
  input  logic [5:0]   ring_disable_ring,

  output logic         init_done,
  output logic [9:0]   free_lines,
  output logic [639:0] ring_lines,
  output logic [639:0] ring_uncovered,
  output logic [63:0]  ring_idle,
  output logic [63:0]  ring_in_use,
  output logic [127:0] ring_cached,
  output logic         fill_write,
  output logic [5:0]   fill_ring,

  input  logic         dl_valid,
  output logic         dl_ready,
  input  logic [127:0] dl_data,

  output logic         cl_valid,
  input  logic         cl_ready,
  output logic [63:0]  cl_data,

  output logic         event_descriptor_discard,
  output logic         event_buffer,
  output logic         event_frame,
  output logic         event_host_error,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic         beat_start,
  output logic [63:0]  beat_addr,
  output logic         beat_len,
  output logic [255:0] beat_data,
  output logic [4:0]   beat_first,
  output logic [4:0]   beat_last,

  input  logic         resp_valid,
  output logic         resp_ready,
  input  logic         resp_error
);

  logic             buffer_write_valid;
  logic             buffer_write_bank;
  logic [7:0]       buffer_write_row;
  logic [511:0]     buffer_write_data;
  logic             buffer_read_valid;
  logic             buffer_read_bank;
  logic [7:0]       buffer_read_row;
  logic [511:0]     buffer_read_data;

  logic [5:0]       select_ring;
  logic [8:0]       select_head;
  logic [1:0]       read_allowed;
  logic             drain_read_valid;
  logic [5:0]       drain_read_ring;
  logic [63:0]      drain_read_select;
  logic [8:0]       drain_read_line;
  logic [1:0][31:0] entry_data;
  logic [63:0]      ring_lines_next;
  logic [63:0]      ring_dropping_next;
  logic [63:0]      ring_cached_next;
  logic [63:0]      ring_enabled;
  logic [63:0]      ring_dropping;

  logic             fill_busy;
  logic             take_valid;
  logic [5:0]       take_ring;
  logic [63:0]      take_select;
  logic             take_wait;
  logic [127:0]     descriptor_data;

  logic             record_room;
  logic             item_room;
  logic             record_valid;
  logic             record_idle;
  logic [5:0]       record_ring;
  logic [15:0]      record_tag;
  logic [2:0]       record_status;
  logic             record_end;
  logic [16:0]      record_bytes;
  logic             record_credit;
  logic             item_valid;
  logic [5:0]       item_ring;
  logic             item_last;
  logic             item_virtual;
  logic             credit_valid;
  logic [63:0]      credit_select;

  logic [2:0][63:0] head_select;
  logic [63:0]      append_select;
  logic [5:0]       append_last;
  logic             append_empty;
  logic             append_end;
  logic [63:0]      append_hold;
  logic [63:0]      ring_oldest;
  logic [1279:0]    slot_size;
  logic [6:0]       fill_index;
  logic [9:0]       fill_size;
  logic             release_valid;
  logic [63:0]      release_select;
  logic             release_buffer;
  logic [9:0]       release_room;

  rse_lists u_lists (
    .clk                (clk),
    .rst                (rst),
    .line_valid         (line_valid),
    .line_ready         (line_ready),
    .line_ring          (line_ring),
    .line_data          (line_data),
    .line_first         (line_first),
    .line_last          (line_last),
    .line_empty         (line_empty),
    .line_end           (line_end),
    .line_status        (line_status),
    .ring_enable_valid  (ring_enable_valid),
    .ring_enable_ring   (ring_enable_ring),
    .ring_disable_valid (ring_disable_valid),
    .ring_disable_ring  (ring_disable_ring),
    .buffer_write_valid (buffer_write_valid),
    .buffer_write_bank  (buffer_write_bank),
    .buffer_write_row   (buffer_write_row),
    .buffer_write_data  (buffer_write_data),
    .select_ring        (select_ring),
    .select_head        (select_head),
    .read_allowed       (read_allowed),
    .drain_read_valid   (drain_read_valid),
    .drain_read_ring    (drain_read_ring),
    .drain_read_select  (drain_read_select),
    .drain_read_line    (drain_read_line),
    .entry_data         (entry_data),
    .ring_lines_next    (ring_lines_next),
    .ring_enabled       (ring_enabled),
    .ring_dropping      (ring_dropping),
    .ring_dropping_next (ring_dropping_next),
    .free_lines         (free_lines),
    .ring_lines         (ring_lines),
    .init_done          (init_done),
    .head_select        (head_select),
    .append_select      (append_select),
    .append_last        (append_last),
    .append_empty       (append_empty),
    .append_end         (append_end),
    .append_hold        (append_hold)
  );

  rse_frame_buffer u_frame_buffer (
    .clk         (clk),
    .rst         (rst),
    .write_valid (buffer_write_valid),
    .write_bank  (buffer_write_bank),
    .write_row   (buffer_write_row),
    .write_data  (buffer_write_data),
    .read_valid  (buffer_read_valid),
    .read_bank   (buffer_read_bank),
    .read_row    (buffer_read_row),
    .read_data   (buffer_read_data)
  );

  rse_descriptors u_descriptors (
    .clk                      (clk),
    .rst                      (rst),
    .init_done                (init_done),
    .dl_valid                 (dl_valid),
    .dl_ready                 (dl_ready),
    .dl_data                  (dl_data),
    .ring_enabled             (ring_enabled),
    .ring_enable_valid        (ring_enable_valid),
    .ring_enable_ring         (ring_enable_ring),
    .take_valid               (take_valid),
    .take_ring                (take_ring),
    .take_select              (take_select),
    .take_wait                (take_wait),
    .fill_busy                (fill_busy),
    .descriptor_data          (descriptor_data),
    .ring_cached              (ring_cached),
    .ring_cached_next         (ring_cached_next),
    .ring_oldest              (ring_oldest),
    .slot_size                (slot_size),
    .fill_write               (fill_write),
    .fill_index               (fill_index),
    .fill_ring_copy           (fill_ring),
    .fill_size                (fill_size),
    .event_descriptor_discard (event_descriptor_discard)
  );

  rse_drain u_drain (
    .clk               (clk),
    .rst               (rst),
    .select_ring       (select_ring),
    .select_head       (select_head),
    .read_allowed      (read_allowed),
    .drain_read_valid  (drain_read_valid),
    .drain_read_ring   (drain_read_ring),
    .drain_read_select (drain_read_select),
    .drain_read_line   (drain_read_line),
    .entry_data        (entry_data),
    .ring_dropping_next (ring_dropping_next),
    .ring_lines_next   (ring_lines_next),
    .buffer_read_valid (buffer_read_valid),
    .buffer_read_bank  (buffer_read_bank),
    .buffer_read_row   (buffer_read_row),
    .buffer_read_data  (buffer_read_data),
    .ring_cached_next  (ring_cached_next),
    .fill_busy         (fill_busy),
    .take_valid        (take_valid),
    .take_ring         (take_ring),
    .take_select       (take_select),
    .take_wait         (take_wait),
    .descriptor_data   (descriptor_data),
    .record_room       (record_room),
    .item_room         (item_room),
    .record_valid      (record_valid),
    .record_idle       (record_idle),
    .record_ring       (record_ring),
    .record_tag        (record_tag),
    .record_status     (record_status),
    .record_end        (record_end),
    .record_bytes      (record_bytes),
    .record_credit     (record_credit),
    .item_valid        (item_valid),
    .item_ring         (item_ring),
    .item_last         (item_last),
    .item_virtual      (item_virtual),
    .credit_valid      (credit_valid),
    .credit_select     (credit_select),
    .release_valid     (release_valid),
    .release_select    (release_select),
    .release_buffer    (release_buffer),
    .release_room      (release_room),
    .ring_enable_valid (ring_enable_valid),
    .ring_enable_ring  (ring_enable_ring),
    .ring_in_use       (ring_in_use),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_start        (beat_start),
    .beat_addr         (beat_addr),
    .beat_len          (beat_len),
    .beat_data         (beat_data),
    .beat_first        (beat_first),
    .beat_last         (beat_last)
  );

  rse_completion u_completion (
    .clk               (clk),
    .rst               (rst),
    .record_valid      (record_valid),
    .record_idle       (record_idle),
    .record_ring       (record_ring),
    .record_tag        (record_tag),
    .record_status     (record_status),
    .record_end        (record_end),
    .record_bytes      (record_bytes),
    .record_credit     (record_credit),
    .record_room       (record_room),
    .item_valid        (item_valid),
    .item_ring         (item_ring),
    .item_last         (item_last),
    .item_virtual      (item_virtual),
    .item_room         (item_room),
    .resp_valid        (resp_valid),
    .resp_ready        (resp_ready),
    .resp_error        (resp_error),
    .credit_valid      (credit_valid),
    .credit_select     (credit_select),
    .ring_enable_valid (ring_enable_valid),
    .ring_enable_ring  (ring_enable_ring),
    .cl_valid          (cl_valid),
    .cl_ready          (cl_ready),
    .cl_data           (cl_data),
    .ring_idle         (ring_idle),
    .event_buffer      (event_buffer),
    .event_frame       (event_frame),
    .event_host_error  (event_host_error)
  );

  // placement shadow per ring
  logic [9:0]  uncovered [64];
  logic [63:0] shadow_buffer;
  logic [9:0]  shadow_room [64];
  logic [1:0]  shadow_claimed [64];

  // The claim is a ring's counted entries while they all wait for one descriptor. It gathers entries
  // until its frame ends, and the next descriptor that arrives is given to it. An entry counted behind
  // a claim whose frame has ended gives the claim up, so a ring's counted entries are then counted
  // until they have left. tail marks a claim whose last entry completed a line, and need is the
  // number of host lines that its entries touch.
  logic [63:0] claim_valid;
  logic [63:0] claim_open;
  logic [63:0] claim_tail;
  logic [9:0]  claim_need [64];

  // per-ring view of the entry being written
  logic [63:0]  ring_counted;
  logic [63:0]  ring_placed;
  logic [63:0]  ring_claims;
  logic [63:0]  ring_backlog;
  logic [63:0]  ring_restart;
  logic [63:0]  ring_second;
  logic [63:0]  ring_unclaimed;
  logic [63:0]  ring_empty;
  logic [63:0]  ring_all_counted;

  for (genvar ring = 0; ring < 64; ring++) begin : g_append
    logic live;
    logic needs;
    logic found;

    assign live   = append_select[ring] && !ring_dropping[ring];
    assign needs  = !shadow_buffer[ring];
    assign found  = ring_cached[2*ring +: 2] > shadow_claimed[ring];

    assign ring_empty[ring]   = ring_lines[10*ring +: 10] == 10'd0;
    assign ring_backlog[ring] = uncovered[ring] != 10'd0;
    assign ring_counted[ring] = live && (ring_backlog[ring] || (needs && !found));
    assign ring_placed[ring]  = live && !ring_counted[ring];
    assign ring_claims[ring]  = ring_placed[ring] && needs;

    // an entry that leaves is the ring's last, and counted, when the line count, which has already
    // dropped for it, is zero and the count is one
    assign ring_restart[ring]   = (uncovered[ring] == 10'd1) && ring_empty[ring] && !ring_counted[ring];

    // Counted entries are always the newest that a ring holds, so an entry that leaves was counted
    // when every entry held, this one included, is counted. The test is made for every ring beside
    // the drain's select, from registers only, so that the select does not pass a compare in series.
    assign ring_all_counted[ring] = uncovered[ring] == ring_lines[10*ring +: 10] + 10'd1;
    assign ring_second[ring]    = ring_oldest[ring] ^ shadow_claimed[ring][0];
    assign ring_unclaimed[ring] = shadow_claimed[ring] == 2'd0;
  end

  // a descriptor is given to its ring's claim in the cycle after its fill
  logic [63:0] grant_select;
  logic [10:0] grant_lines;
  logic [63:0] grant_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_select <= '0;
    end else begin
      grant_select <= fill_write ? 64'd1 << fill_index[6:1] : '0;
    end
    grant_lines <= 11'(fill_size) + 11'd1;
  end

  assign grant_now = grant_select & claim_valid;

  // An entry of a ring with a claim waits while a fill or grant of that ring is under way, so that
  // a grant never meets an entry of its ring and the lookahead never misses one.
  logic [63:0] fill_hold;

  assign fill_hold   = fill_busy ? (64'd1 << fill_index[6:1]) & claim_valid : '0;
  assign append_hold = fill_hold | grant_now;

  // Placement of the next entry is looked up a cycle ahead, on the ring at the head of the list
  // manager's input. That ring has no entry written in this cycle and no grant, so only a restart, a
  // clear, a take or a fill can change its state before the entry is written, and each is folded in here.
  logic            head_buffer;
  logic            head_oldest;
  logic            head_second;
  logic            head_unclaimed;
  logic [9:0]      head_room;
  logic [1:0][9:0] head_size;
  logic            head_cleared;
  logic            head_restart;
  logic            head_take;
  logic [1:0]      head_fill;
  logic [9:0]      head_shadow;
  logic [1:0][9:0] head_slot;

  always_comb begin
    head_buffer    = 1'b0;
    head_oldest    = 1'b0;
    head_second    = 1'b0;
    head_unclaimed = 1'b0;
    head_room      = 10'd0;
    head_size      = '0;
    for (int ring = 0; ring < 64; ring++) begin
      head_buffer    = head_buffer | (head_select[0][ring] && shadow_buffer[ring]);
      head_oldest    = head_oldest | (head_select[0][ring] && ring_oldest[ring]);
      head_second    = head_second | (head_select[0][ring] && ring_second[ring]);
      head_unclaimed = head_unclaimed | (head_select[0][ring] && ring_unclaimed[ring]);
      head_room      = head_room | (head_select[0][ring] ? shadow_room[ring] : 10'd0);
      head_size[0]   = head_size[0] | (head_select[1][ring] ? slot_size[20*ring +: 10] : 10'd0);
      head_size[1]   = head_size[1] | (head_select[2][ring] ? slot_size[20*ring + 10 +: 10] : 10'd0);
    end
  end

  assign head_cleared = (ring_enable_valid && head_select[0][ring_enable_ring])
                     || (ring_disable_valid && head_select[0][ring_disable_ring]);
  assign head_restart = release_valid && |(release_select & head_select[0] & ring_restart);
  assign head_take    = take_valid && |(take_select & head_select[0]);
  assign head_fill[0] = fill_write && head_select[1][fill_index[6:1]] && !fill_index[0];
  assign head_fill[1] = fill_write && head_select[2][fill_index[6:1]] && fill_index[0];
  assign head_shadow  = head_restart ? release_room : head_room;

  // the decrements run beside the fill select rather than after it
  logic [1:0][9:0] head_slot_less;

  for (genvar slot = 0; slot < 2; slot++) begin : g_head_slot
    assign head_slot[slot]      = head_fill[slot] ? fill_size : head_size[slot];
    assign head_slot_less[slot] = head_fill[slot] ? fill_size - 10'd1 : head_size[slot] - 10'd1;
  end

  logic            place_needs;
  logic            place_second;
  logic [9:0]      place_shadow;
  logic [9:0]      place_shadow_less;
  logic            place_shadow_zero;
  logic [1:0][9:0] place_slot;
  logic [1:0][9:0] place_slot_less;
  logic [1:0]      place_slot_zero;

  always_ff @(posedge clk) begin
    place_needs       <= head_cleared || (head_restart ? !release_buffer : !head_buffer);
    place_second      <= !head_cleared
                      && ((head_restart ? head_oldest : head_second) ^ (head_take && (head_restart || head_unclaimed)));
    place_shadow      <= head_shadow;
    place_shadow_less <= head_shadow - 10'd1;
    place_shadow_zero <= head_shadow == 10'd0;
    for (int slot = 0; slot < 2; slot++) begin
      place_slot[slot]      <= head_slot[slot];
      place_slot_less[slot] <= head_slot_less[slot];
      place_slot_zero[slot] <= head_slot[slot] == 10'd0;
    end
  end

  // shared next values for the appending ring
  logic       append_line;
  logic [9:0] append_room;
  logic [9:0] append_room_less;
  logic       append_room_zero;
  logic       append_buffer_next;
  logic [9:0] append_room_next;
  logic [9:0] append_count_next;

  assign append_room      = place_needs ? place_slot[place_second] : place_shadow;
  assign append_room_less = place_needs ? place_slot_less[place_second] : place_shadow_less;
  assign append_room_zero = place_needs ? place_slot_zero[place_second] : place_shadow_zero;

  logic [9:0] append_count;
  logic [9:0] append_need;
  logic       append_tail;
  logic [9:0] append_need_next;
  logic [9:0] release_count;
  logic       release_counted;
  logic [9:0] release_count_next;

  always_comb begin
    append_count  = 10'd0;
    append_need   = 10'd0;
    append_tail   = 1'b0;
    release_count = 10'd0;
    for (int ring = 0; ring < 64; ring++) begin
      append_count  = append_count | (append_select[ring] ? uncovered[ring] : 10'd0);
      append_need   = append_need | (append_select[ring] ? claim_need[ring] : 10'd0);
      append_tail   = append_tail | (append_select[ring] && claim_tail[ring]);
      release_count = release_count | (release_select[ring] ? uncovered[ring] : 10'd0);
    end
  end

  assign append_line        = !append_empty && (append_last == 6'd63);
  assign append_buffer_next = !append_end && !(append_line && append_room_zero);
  assign append_room_next   = append_line ? append_room_less : append_room;
  assign append_count_next  = append_count + 10'd1;

  // an entry that joins a claim starts a host line when the entry before it completed one
  assign append_need_next   = append_need + 10'(append_tail);

  // the drain releases one ring at a time, so the select picks one ring's test
  assign release_counted    = release_valid && |(release_select & ring_all_counted);
  assign release_count_next = release_count - 10'd1;

  // shared next values for the granted ring
  logic [9:0] grant_count;
  logic [9:0] grant_need;
  logic       grant_tail;
  logic       grant_open;
  logic       grant_release;

  always_comb begin
    grant_count = 10'd0;
    grant_need  = 10'd0;
    grant_tail  = 1'b0;
    grant_open  = 1'b0;
    for (int ring = 0; ring < 64; ring++) begin
      grant_count = grant_count | (grant_select[ring] ? uncovered[ring] : 10'd0);
      grant_need  = grant_need | (grant_select[ring] ? claim_need[ring] : 10'd0);
      grant_tail  = grant_tail | (grant_select[ring] && claim_tail[ring]);
      grant_open  = grant_open | (grant_select[ring] && claim_open[ring]);
    end
  end

  // a counted entry that leaves in the same cycle belongs to the claim
  assign grant_release = release_counted && |(release_select & grant_select);

  // The claim fits the buffer when the host lines that its entries touch are no more than the
  // buffer's, and the count drops to zero. A claim that does not fit gives the buffer its first lines,
  // and one entry for each of them leaves the count; the drain takes off the pieces that the buffer
  // holds beyond those as they leave. A 64 KB buffer has 1024 lines, one more than the count can hold.
  logic [63:0] ring_fit;
  logic [9:0]  grant_less;
  logic [9:0]  grant_less_one;
  logic [9:0]  grant_count_next;
  logic [9:0]  grant_need_next;
  logic        grant_buffer_next;
  logic [10:0] grant_room_next;

  // each ring tests its own claim against the granted buffer, so the fit needs no select
  for (genvar ring = 0; ring < 64; ring++) begin : g_fit
    assign ring_fit[ring] = 11'(claim_need[ring]) <= grant_lines;
  end

  assign grant_buffer_next = grant_open && !(grant_tail && (11'(grant_need) == grant_lines));
  assign grant_room_next   = grant_lines - 11'(grant_need) - 11'(grant_tail);
  assign grant_need_next   = grant_need - grant_lines[9:0];

  // Both differences are formed and the late release only selects one. The select is written as
  // gates, since synthesis shares the two subtractors of a multiplexer into one with a selected
  // operand, which puts the release ahead of the carry chain.
  assign grant_less       = grant_count - grant_lines[9:0];
  assign grant_less_one   = grant_count + ~grant_lines[9:0];
  assign grant_count_next = ({10{grant_release}} & grant_less_one) | ({10{!grant_release}} & grant_less);

  // once the last uncovered entry has left, the ring holds nothing, so the shadow restarts from the
  // drain's own state with every cached descriptor unclaimed
  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_buffer <= '0;
      claim_valid   <= '0;
      for (int ring = 0; ring < 64; ring++) begin
        uncovered[ring]      <= 10'd0;
        shadow_claimed[ring] <= 2'd0;
      end
    end else begin
      for (int ring = 0; ring < 64; ring++) begin
        logic released;
        logic restarts;
        logic taken;
        logic cleared;
        logic opens;
        logic joins;
        released     = release_counted && release_select[ring];
        restarts     = release_valid && release_select[ring] && ring_restart[ring];
        taken        = take_valid && take_select[ring] && (shadow_claimed[ring] != 2'd0);
        cleared      = (ring_enable_valid && (ring_enable_ring == 6'(ring)))
                    || (ring_disable_valid && (ring_disable_ring == 6'(ring)));
        opens        = ring_counted[ring] && !ring_backlog[ring];
        joins        = ring_counted[ring] && claim_valid[ring];

        // A disable drops every entry of the ring, and the marker that it queues is not counted, so
        // the count restarts at once rather than as the drops leave.
        if (cleared || (grant_now[ring] && ring_fit[ring])) begin
          uncovered[ring] <= 10'd0;
        end else if (grant_now[ring]) begin
          uncovered[ring] <= grant_count_next;
        end else if (ring_counted[ring] && !released) begin
          uncovered[ring] <= append_count_next;
        end else if (released && !ring_counted[ring]) begin
          uncovered[ring] <= release_count_next;
        end

        // A grant that does not fit takes one entry off the count for each line of the buffer, which
        // can hold more entries than that when lines were written in pieces. The drain lets those go,
        // and the restart after the last one ends the claim.
        if (cleared || restarts) begin
          claim_valid[ring] <= 1'b0;
        end else if (grant_now[ring]) begin
          claim_valid[ring] <= !ring_fit[ring];
          claim_need[ring]  <= grant_need_next;
        end else if (opens || joins) begin
          claim_valid[ring] <= opens || claim_open[ring];
          claim_open[ring]  <= !append_end;
          claim_tail[ring]  <= append_line;
          claim_need[ring]  <= opens ? 10'd1 : append_need_next;
        end

        // placement
        if (cleared) begin
          shadow_buffer[ring]  <= 1'b0;
          shadow_claimed[ring] <= 2'd0;
        end else if (restarts) begin
          shadow_buffer[ring]  <= release_buffer;
          shadow_room[ring]    <= release_room;
          shadow_claimed[ring] <= 2'd0;
        end else if (grant_now[ring]) begin
          // a take on the granted ring in the same cycle, which can be of the descriptor just
          // granted, is folded in here
          shadow_claimed[ring] <= shadow_claimed[ring] + 2'd1 - 2'(take_valid && take_select[ring]);
          if (ring_fit[ring]) begin
            shadow_buffer[ring] <= grant_buffer_next;
            shadow_room[ring]   <= grant_room_next[9:0];
          end
        end else begin
          // a take on the appending ring in the same cycle is folded in here
          if (ring_placed[ring]) begin
            shadow_buffer[ring]  <= append_buffer_next;
            shadow_room[ring]    <= append_room_next;
            shadow_claimed[ring] <= shadow_claimed[ring] + 2'(ring_claims[ring]) - 2'(taken);
          end else if (taken) begin
            shadow_claimed[ring] <= shadow_claimed[ring] - 2'd1;
          end
        end
      end
    end
  end

  for (genvar ring = 0; ring < 64; ring++) begin : g_uncovered
    assign ring_uncovered[10*ring +: 10] = uncovered[ring];
  end

  // count checks
  logic [63:0] claimed_none;
  logic [63:0] count_over;
  logic [63:0] claim_cached;

  logic [63:0] need_over;

  for (genvar ring = 0; ring < 64; ring++) begin : g_check
    assign need_over[ring]    = claim_valid[ring] && (claim_need[ring] > uncovered[ring]);
    assign claimed_none[ring] = shadow_claimed[ring] == 2'd0;
    assign count_over[ring]   = uncovered[ring] > ring_lines[10*ring +: 10] + 10'd1;
    assign claim_cached[ring] = ring_cached[2*ring +: 2] == shadow_claimed[ring];
  end

  // the lookahead matches the state it was taken from
  logic [9:0] state_room;

  always_comb begin
    state_room = 10'd0;
    for (int ring = 0; ring < 64; ring++) begin
      if (append_select[ring]) begin
        state_room = shadow_buffer[ring] ? shadow_room[ring] : slot_size[20*ring + 10*ring_second[ring] +: 10];
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst)
    (ring_placed == '0) || ((place_needs == !(|(append_select & shadow_buffer))) && (append_room == state_room)));

  // never more counted entries than held ones, the one leaving included
  assert property (@(posedge clk) disable iff (rst) count_over == '0);

  // zero when the ring is empty; the drain commits a cycle after the list count drops
  assert property (@(posedge clk) disable iff (rst) ((ring_backlog | claim_valid) & ring_empty & $past(ring_empty)) == '0);

  // without a backlog, every buffer the drain starts was claimed at append
  assert property (@(posedge clk) disable iff (rst)
    !(take_valid && ((take_select & ~ring_dropping & ~ring_backlog & claimed_none) != '0)));

  // a claim holds at least one counted entry, and every cached descriptor is claimed ahead of it
  assert property (@(posedge clk) disable iff (rst) (claim_valid & ~ring_backlog) == '0);
  assert property (@(posedge clk) disable iff (rst) (claim_valid & ~grant_select & ~claim_cached) == '0);

  // every host line of a claim holds at least one of its counted entries
  assert property (@(posedge clk) disable iff (rst) need_over == '0);

  // a grant never meets an entry of its ring
  assert property (@(posedge clk) disable iff (rst) (grant_now & append_select) == '0);

  // a grant names one ring at most, so each ring's own fit stands for the grant's
  assert property (@(posedge clk) disable iff (rst) (grant_select & (grant_select - 64'd1)) == '0);

  // a release names one ring, so its select picks one ring's test of counted entries
  assert property (@(posedge clk) disable iff (rst) !release_valid
    || ((release_select != '0) && ((release_select & (release_select - 64'd1)) == '0)));

endmodule
