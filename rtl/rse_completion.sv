module rse_completion (
  input  logic        clk,
  input  logic        rst,

  input  logic        record_valid,
  input  logic        record_idle,
  input  logic [5:0]  record_ring,
  input  logic [15:0] record_tag,
  input  logic [2:0]  record_status,
  input  logic        record_end,
  input  logic [16:0] record_bytes,
  input  logic        record_credit,
  output logic        record_room,

  input  logic        item_valid,
  input  logic [5:0]  item_ring,
  input  logic        item_last,
  input  logic        item_virtual,
  output logic        item_room,

  input  logic        resp_valid,
  output logic        resp_ready,
  input  logic        resp_error,

  input  logic        credit_valid,
  input  logic [63:0] credit_select,

  input  logic        ring_enable_valid,
  input  logic [5:0]  ring_enable_ring,

  output logic        cl_valid,
  input  logic        cl_ready,
  output logic [63:0] cl_data,

  output logic [63:0] ring_idle,
  output logic        event_buffer,
  output logic        event_frame,
  output logic        event_host_error
);

  localparam int ITEMS   = 64;
  localparam int RECORDS = 8;

  // write tracking, one item per AXI write plus one per record without a final write
  logic [5:0]  tracked_ring [ITEMS];
  logic        tracked_last [ITEMS];
  logic        tracked_virtual [ITEMS];
  logic [5:0]  item_write;
  logic [5:0]  item_read;
  logic [6:0]  item_count;
  logic [63:0] error_pending;

  logic [5:0]  head_ring;
  logic        head_last;
  logic        head_virtual;
  logic        retire;
  logic        retire_error;

  assign head_ring    = tracked_ring[item_read];
  assign head_last    = tracked_last[item_read];
  assign head_virtual = tracked_virtual[item_read];
  assign resp_ready   = (item_count != 7'd0) && !head_virtual;
  assign retire       = (item_count != 7'd0) && (head_virtual || resp_valid);
  assign retire_error = error_pending[head_ring] || (!head_virtual && resp_error);
  assign item_room    = item_count <= 7'(ITEMS - 2);

  always_ff @(posedge clk) begin
    if (rst) begin
      item_write       <= 6'd0;
      item_read        <= 6'd0;
      item_count       <= 7'd0;
      error_pending    <= '0;
      event_host_error <= 1'b0;
    end else begin
      if (item_valid) begin
        item_write <= item_write + 6'd1;
      end
      if (retire) begin
        item_read <= item_read + 6'd1;
        if (head_last) begin
          error_pending[head_ring] <= 1'b0;
        end else begin
          error_pending[head_ring] <= retire_error;
        end
      end
      item_count       <= item_count + 7'(item_valid) - 7'(retire);
      event_host_error <= retire && !head_virtual && resp_error;
    end
    if (item_valid) begin
      tracked_ring[item_write]    <= item_ring;
      tracked_last[item_write]    <= item_last;
      tracked_virtual[item_write] <= item_virtual;
    end
  end

  // finished buffers in drain order
  logic        held_idle [RECORDS];
  logic [5:0]  held_ring [RECORDS];
  logic [15:0] held_tag [RECORDS];
  logic [2:0]  held_status [RECORDS];
  logic        held_end [RECORDS];
  logic [16:0] held_bytes [RECORDS];
  logic        held_error [RECORDS];
  logic        held_credit [RECORDS];
  logic [3:0]  record_write;
  logic [3:0]  record_retire;
  logic [3:0]  record_send;

  logic [2:0]  send_index;
  logic        send_ready;
  logic        link_free;
  logic        link_holds_front;
  logic        skid_valid;
  logic        send_completion;
  logic        send_idle;
  logic        credit_owed;
  logic [63:0] credit_waiting;

  // oldest record, registered so the send decision starts from flops
  logic        front_valid;
  logic        front_idle;
  logic [5:0]  front_ring;
  logic [15:0] front_tag;
  logic [2:0]  front_status;
  logic        front_end;
  logic [16:0] front_bytes;
  logic        front_credit;
  logic        front_taken;
  logic        front_load;

  assign record_room = 4'(record_write - record_send) <= 4'(RECORDS - 2);
  assign send_index  = record_send[2:0];
  assign send_ready  = record_send != record_retire;
  assign link_free   = !skid_valid;

  // idle also waits out the ring's credits, so a ring enabled again gets no message of its old use
  assign send_idle       = front_valid && front_idle && !credit_owed && !link_holds_front;
  assign send_completion = front_valid && !front_idle && link_free && !(front_credit && credit_owed);
  assign front_taken     = send_idle || send_completion;
  assign front_load      = send_ready && (!front_valid || front_taken);

  always_ff @(posedge clk) begin
    if (rst) begin
      record_write  <= 4'd0;
      record_retire <= 4'd0;
      record_send   <= 4'd0;
      front_valid   <= 1'b0;
    end else begin
      if (record_valid) begin
        record_write <= record_write + 4'd1;
      end
      if (retire && head_last) begin
        record_retire <= record_retire + 4'd1;
      end
      if (front_load) begin
        record_send <= record_send + 4'd1;
        front_valid <= 1'b1;
      end else if (front_taken) begin
        front_valid <= 1'b0;
      end
    end
    if (record_valid) begin
      held_idle[record_write[2:0]]   <= record_idle;
      held_ring[record_write[2:0]]   <= record_ring;
      held_tag[record_write[2:0]]    <= record_tag;
      held_status[record_write[2:0]] <= record_status;
      held_end[record_write[2:0]]    <= record_end;
      held_bytes[record_write[2:0]]  <= record_bytes;
      held_credit[record_write[2:0]] <= record_credit;
    end
    if (retire && head_last) begin
      held_error[record_retire[2:0]] <= retire_error;
    end
    if (front_load) begin
      front_idle   <= held_idle[send_index];
      front_ring   <= held_ring[send_index];
      front_tag    <= held_tag[send_index];
      front_status <= held_error[send_index] ? 3'd4 : held_status[send_index];
      front_end    <= held_end[send_index];
      front_bytes  <= held_bytes[send_index];
      front_credit <= held_credit[send_index];
    end
  end

  // credits waiting for the link
  logic [63:0] credit_arrived;
  logic [1:0]  credits [64];
  logic [63:0] credit_choice;
  logic [5:0]  credit_choice_ring;
  logic        credit_choice_valid;
  logic [63:0] credit_candidates;
  logic [63:0] credit_first;
  logic [63:0] enable_select;
  logic        send_credit;

  // the drain's credit comes late in its cycle, so it is registered before it reaches the pick or
  // the counts, and it counts as waiting while it sits in that register
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_arrived <= '0;
    end else begin
      credit_arrived <= credit_valid ? credit_select : '0;
    end
  end

  // the choice is made a cycle ahead; the ring in the choice register sits out one round, so a ring
  // that it sends down to zero is never chosen again on a stale count
  for (genvar ring = 0; ring < 64; ring++) begin : g_enable
    assign enable_select[ring] = ring_enable_valid && (ring_enable_ring == 6'(ring));
  end

  assign credit_candidates = credit_waiting & ~credit_choice & ~enable_select;
  assign credit_first      = first_one(credit_candidates);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_choice       <= '0;
      credit_choice_ring  <= 6'd0;
      credit_choice_valid <= 1'b0;
    end else begin
      credit_choice       <= credit_first;
      credit_choice_ring  <= encode(credit_first);
      credit_choice_valid <= |credit_candidates;
    end
  end

  assign send_credit = link_free && !send_completion && credit_choice_valid;

  // The count's next value is ANDed with the reset as a whole, so that a four-state simulation
  // of the netlist clears it under reset whatever its unknown start.
  logic [1:0] credits_next [64];

  always_comb begin
    for (int ring = 0; ring < 64; ring++) begin
      logic added;
      logic sent;
      added = credit_arrived[ring];
      sent  = send_credit && credit_choice[ring];
      credits_next[ring] = credits[ring];
      if (enable_select[ring]) begin
        credits_next[ring] = 2'd0;
      end else if (added && !sent) begin
        credits_next[ring] = credits[ring] + 2'd1;
      end else if (sent && !added) begin
        credits_next[ring] = credits[ring] - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int ring = 0; ring < 64; ring++) begin
      credits[ring] <= credits_next[ring] & {2{!rst}};
    end
  end

  for (genvar ring = 0; ring < 64; ring++) begin : g_ring
    assign credit_waiting[ring] = (credits[ring] != 2'd0) || credit_arrived[ring];
  end

  // the front ring's credit lookup is registered a cycle ahead, for both rings the front can hold
  // next; only the send and arrival of this cycle are applied behind the lookups
  logic [63:0] waiting_unsent;
  logic [63:0] waiting_sent;
  logic [5:0]  next_ring;
  logic        owed_unsent [2];
  logic        owed_sent [2];
  logic        owed_chosen [2];
  logic        owed_arriving [2];
  logic        owed_next [2];

  for (genvar ring = 0; ring < 64; ring++) begin : g_waiting
    assign waiting_unsent[ring] = !enable_select[ring] && (credit_arrived[ring] || (credits[ring] != 2'd0));
    assign waiting_sent[ring]   = !enable_select[ring]
                               && (credit_arrived[ring] ? (credits[ring] != 2'd0) : (credits[ring] > 2'd1));
  end

  assign next_ring = held_ring[send_index];

  for (genvar side = 0; side < 2; side++) begin : g_owed
    logic [5:0] ring;
    assign ring                = (side == 0) ? front_ring : next_ring;
    assign owed_unsent[side]   = waiting_unsent[ring];
    assign owed_sent[side]     = waiting_sent[ring];
    assign owed_chosen[side]   = credit_choice[ring];
    assign owed_arriving[side] = credit_select[ring];
    assign owed_next[side]     = (send_credit && owed_chosen[side] ? owed_sent[side] : owed_unsent[side])
                              || (credit_valid && owed_arriving[side]);
  end

  always_ff @(posedge clk) begin
    credit_owed <= front_load ? owed_next[1] : owed_next[0];
  end

  // completion link registers
  // the send decisions look only at the skid register, and cl_ready only loads the output register;
  // a message decided while the output is stalled waits in the skid register
  logic [63:0] skid_data;
  logic        skid_completion;
  logic        skid_frame;
  logic        cl_completion;
  logic        cl_frame;
  logic        message_valid;
  logic [63:0] message_data;
  logic        message_frame;
  logic        output_load;

  assign message_valid = send_completion || send_credit;
  assign message_frame = send_completion && front_end && (front_status == 3'd0);
  assign output_load   = cl_ready || !cl_valid;

  always_comb begin
    if (send_completion) begin
      message_data = {2'b01, front_ring, front_tag, 1'b0, front_status, front_end, 18'd0, front_bytes};
    end else begin
      message_data = {2'b10, credit_choice_ring, 56'd0};
    end
  end

  // a ring goes idle only after its own messages have left the output register
  assign link_holds_front = (cl_valid && (cl_data[61:56] == front_ring))
                         || (skid_valid && (skid_data[61:56] == front_ring));

  always_ff @(posedge clk) begin
    if (rst) begin
      cl_valid      <= 1'b0;
      cl_completion <= 1'b0;
      cl_frame      <= 1'b0;
      skid_valid    <= 1'b0;
      event_buffer  <= 1'b0;
      event_frame   <= 1'b0;
    end else begin
      event_buffer <= cl_valid && cl_ready && cl_completion;
      event_frame  <= cl_valid && cl_ready && cl_frame;
      skid_valid   <= !output_load && (skid_valid || message_valid);
      if (output_load) begin
        cl_valid <= skid_valid || message_valid;
      end
      if (output_load && skid_valid) begin
        cl_completion <= skid_completion;
        cl_frame      <= skid_frame;
      end else if (output_load && message_valid) begin
        cl_completion <= send_completion;
        cl_frame      <= message_frame;
      end
    end
    if (message_valid) begin
      skid_data       <= message_data;
      skid_completion <= send_completion;
      skid_frame      <= message_frame;
    end
    if (output_load && skid_valid) begin
      cl_data <= skid_data;
    end else if (output_load && message_valid) begin
      cl_data <= message_data;
    end
  end

  // ring idle
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_idle <= '1;
    end else begin
      if (send_idle) begin
        ring_idle[front_ring] <= 1'b1;
      end
      if (ring_enable_valid) begin
        ring_idle[ring_enable_ring] <= 1'b0;
      end
    end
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

  function automatic logic [5:0] encode(input logic [63:0] select);
    logic [5:0] result;
    result = 6'd0;
    for (int ring = 0; ring < 64; ring++) begin
      result = result | (select[ring] ? 6'(ring) : 6'd0);
    end
    return result;
  endfunction

endmodule
