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
  output logic [767:0] ring_capacity,
  output logic [63:0]  ring_idle,
  output logic [63:0]  ring_in_use,
  output logic [127:0] ring_cached,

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
  logic [8:0]       drain_read_line;
  logic [1:0][31:0] entry_data;
  logic [63:0]      ring_has_lines;
  logic [63:0]      ring_enabled;
  logic [63:0]      ring_dropping;

  logic             fill_busy;
  logic             take_valid;
  logic [5:0]       take_ring;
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
  logic [5:0]       credit_ring;

  logic             added_valid;
  logic [5:0]       added_ring;
  logic [10:0]      added_lines;
  logic             used_valid;
  logic [5:0]       used_ring;
  logic [10:0]      used_lines;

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
    .drain_read_line    (drain_read_line),
    .entry_data         (entry_data),
    .ring_has_lines     (ring_has_lines),
    .ring_enabled       (ring_enabled),
    .ring_dropping      (ring_dropping),
    .free_lines         (free_lines),
    .ring_lines         (ring_lines),
    .init_done          (init_done)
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
    .take_wait                (take_wait),
    .fill_busy                (fill_busy),
    .descriptor_data          (descriptor_data),
    .ring_cached              (ring_cached),
    .added_valid              (added_valid),
    .added_ring               (added_ring),
    .added_lines              (added_lines),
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
    .drain_read_line   (drain_read_line),
    .entry_data        (entry_data),
    .ring_has_lines    (ring_has_lines),
    .ring_dropping     (ring_dropping),
    .buffer_read_valid (buffer_read_valid),
    .buffer_read_bank  (buffer_read_bank),
    .buffer_read_row   (buffer_read_row),
    .buffer_read_data  (buffer_read_data),
    .ring_cached       (ring_cached),
    .fill_busy         (fill_busy),
    .take_valid        (take_valid),
    .take_ring         (take_ring),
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
    .credit_ring       (credit_ring),
    .used_valid        (used_valid),
    .used_ring         (used_ring),
    .used_lines        (used_lines),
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
    .credit_ring       (credit_ring),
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

  // free buffer lines per ring
  logic [11:0] capacity [64];
  logic        add_valid;
  logic [5:0]  add_ring;
  logic [10:0] add_lines;
  logic        use_valid;
  logic [5:0]  use_ring;
  logic [10:0] use_lines;
  logic        merged;
  logic [11:0] use_step;
  logic [11:0] add_total;
  logic [11:0] use_total;

  always_ff @(posedge clk) begin
    if (rst) begin
      add_valid <= 1'b0;
      use_valid <= 1'b0;
    end else begin
      add_valid <= added_valid;
      use_valid <= used_valid;
    end
    add_ring  <= added_ring;
    add_lines <= added_lines;
    use_ring  <= used_ring;
    use_lines <= used_lines;
  end

  // a fill and a drain step on one ring in one cycle both go through the drain adder
  assign merged    = add_valid && use_valid && (add_ring == use_ring);
  assign use_step  = merged ? 12'(add_lines) - 12'(use_lines) : 12'd0 - 12'(use_lines);
  assign add_total = capacity[add_ring] + 12'(add_lines);
  assign use_total = capacity[use_ring] + use_step;

  // steps of a disabled ring are ignored until it is enabled again
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int ring = 0; ring < 64; ring++) begin
        capacity[ring] <= 12'd0;
      end
    end else begin
      for (int ring = 0; ring < 64; ring++) begin
        logic cleared;
        cleared = (ring_enable_valid && (ring_enable_ring == 6'(ring)))
               || (ring_disable_valid && (ring_disable_ring == 6'(ring)));
        if (cleared) begin
          capacity[ring] <= 12'd0;
        end else if (use_valid && (use_ring == 6'(ring)) && !ring_dropping[ring]) begin
          capacity[ring] <= use_total;
        end else if (add_valid && (add_ring == 6'(ring)) && !ring_dropping[ring]) begin
          capacity[ring] <= add_total;
        end
      end
    end
  end

  for (genvar ring = 0; ring < 64; ring++) begin : g_capacity
    assign ring_capacity[12*ring +: 12] = capacity[ring];
  end

  // count never below zero
  logic [12:0] use_room;

  assign use_room = 13'(capacity[use_ring]) + 13'(merged ? add_lines : 11'd0);

  assert property (@(posedge clk) disable iff (rst) !(use_valid && !ring_dropping[use_ring] && (use_room < 13'(use_lines))));

endmodule
