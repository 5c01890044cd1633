module rse_arrival #(
  parameter int OPEN_LINES = 4
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         tl_valid,
  output logic         tl_ready,
  input  logic [127:0] tl_data,
  input  logic         tl_last,

  output logic         init_done,
  input  logic         store_init_done,

  input  logic         cfg_valid,
  output logic         cfg_ready,
  input  logic         cfg_write,
  input  logic [5:0]   cfg_ring,
  input  logic [1:0]   cfg_word,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_done,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_error,

  input  logic [9:0]   free_lines,
  input  logic [639:0] ring_uncovered,
  input  logic [63:0]  ring_idle,
  input  logic [127:0] ring_cached,
  input  logic         fill_write,
  input  logic [5:0]   fill_ring,

  output logic         event_packet,
  output logic         event_hec,
  output logic         event_hopid,
  output logic         event_disabled,
  output logic         event_outside,
  output logic         event_limit,
  output logic         event_length,
  output logic         event_truncated,

  output logic         line_valid,
  input  logic         line_ready,
  output logic [5:0]   line_ring,
  output logic [511:0] line_data,
  output logic [5:0]   line_first,
  output logic [5:0]   line_last,
  output logic         line_empty,
  output logic         line_end,
  output logic [2:0]   line_status,

  output logic         ring_enable_valid,
  output logic [5:0]   ring_enable_ring,
  output logic         ring_disable_valid,
  output logic [5:0]   ring_disable_ring
);

  logic        line_room;
  logic        tables_ready;
  logic        limit_hold;
  logic [63:0] ring_starved;

  always_ff @(posedge clk) begin
    if (rst) begin
      tables_ready <= 1'b0;
    end else begin
      tables_ready <= init_done && store_init_done;
    end
  end

  // A1 to A2
  logic         read_enable;
  logic [5:0]   read_ring;
  logic         header_read;
  logic [5:0]   header_ring;
  logic         a2_header;
  logic         a2_payload;
  logic         a2_config;
  logic [5:0]   a2_ring;
  logic [3:0]   a2_pdf;
  logic [7:0]   a2_length;
  logic         a2_hec_ok;
  logic         a2_hopid_ok;
  logic [4:0]   a2_count;
  logic         a2_last;
  logic         a2_length_error;
  logic [127:0] a2_data;

  rse_ingress u_ingress (
    .clk             (clk),
    .rst             (rst),
    .tables_ready    (tables_ready),
    .free_lines      (free_lines),
    .line_room       (line_room),
    .limit_hold      (limit_hold),
    .tl_valid        (tl_valid),
    .tl_ready        (tl_ready),
    .tl_data         (tl_data),
    .tl_last         (tl_last),
    .cfg_valid       (cfg_valid),
    .cfg_ready       (cfg_ready),
    .cfg_write       (cfg_write),
    .cfg_ring        (cfg_ring),
    .cfg_word        (cfg_word),
    .cfg_wdata       (cfg_wdata),
    .read_enable     (read_enable),
    .read_ring       (read_ring),
    .header_read     (header_read),
    .header_ring     (header_ring),
    .a2_header       (a2_header),
    .a2_payload      (a2_payload),
    .a2_config       (a2_config),
    .a2_ring         (a2_ring),
    .a2_pdf          (a2_pdf),
    .a2_length       (a2_length),
    .a2_hec_ok       (a2_hec_ok),
    .a2_hopid_ok     (a2_hopid_ok),
    .a2_count        (a2_count),
    .a2_last         (a2_last),
    .a2_length_error (a2_length_error),
    .a2_data         (a2_data)
  );

  // A2 and A3
  logic         a4_valid;
  logic [5:0]   a4_ring;
  logic [127:0] a4_data;
  logic         a4_first;
  logic [5:0]   a4_offset;
  logic [4:0]   a4_count;
  logic         a4_close;
  logic [2:0]   a4_close_status;
  logic         a4_disable;
  logic         a4_end;
  logic [2:0]   a4_end_status;
  logic         a3_drop;
  logic         limit_request;
  logic         limit_below;
  logic [5:0]   limit_ring;
  logic [9:0]   limit_value;

  rse_context u_context (
    .clk                (clk),
    .rst                (rst),
    .init_done          (init_done),
    .read_enable        (read_enable),
    .read_ring          (read_ring),
    .header_read        (header_read),
    .header_ring        (header_ring),
    .a2_header          (a2_header),
    .a2_payload         (a2_payload),
    .a2_config          (a2_config),
    .a2_ring            (a2_ring),
    .a2_pdf             (a2_pdf),
    .a2_length          (a2_length),
    .a2_hec_ok          (a2_hec_ok),
    .a2_hopid_ok        (a2_hopid_ok),
    .a2_count           (a2_count),
    .a2_last            (a2_last),
    .a2_length_error    (a2_length_error),
    .a2_data            (a2_data),
    .ring_uncovered     (ring_uncovered),
    .ring_idle          (ring_idle),
    .ring_starved       (ring_starved),
    .limit_request      (limit_request),
    .limit_below        (limit_below),
    .limit_ring         (limit_ring),
    .limit_value        (limit_value),
    .a4_valid           (a4_valid),
    .a4_ring            (a4_ring),
    .a4_data            (a4_data),
    .a4_first           (a4_first),
    .a4_offset          (a4_offset),
    .a4_count           (a4_count),
    .a4_close           (a4_close),
    .a4_close_status    (a4_close_status),
    .a4_disable         (a4_disable),
    .a4_end             (a4_end),
    .a4_end_status      (a4_end_status),
    .a3_drop            (a3_drop),
    .cfg_done           (cfg_done),
    .cfg_rdata          (cfg_rdata),
    .cfg_error          (cfg_error),
    .ring_enable_valid  (ring_enable_valid),
    .ring_enable_ring   (ring_enable_ring),
    .ring_disable_valid (ring_disable_valid),
    .ring_disable_ring  (ring_disable_ring),
    .event_packet       (event_packet),
    .event_hec          (event_hec),
    .event_hopid        (event_hopid),
    .event_disabled     (event_disabled),
    .event_outside      (event_outside),
    .event_limit        (event_limit),
    .event_length       (event_length),
    .event_truncated    (event_truncated)
  );

  // line limit hold
  rse_limit_hold u_limit_hold (
    .clk                (clk),
    .rst                (rst),
    .request            (limit_request),
    .below              (limit_below),
    .request_ring       (limit_ring),
    .request_limit      (limit_value),
    .ring_uncovered     (ring_uncovered),
    .ring_cached        (ring_cached),
    .fill_write         (fill_write),
    .fill_ring          (fill_ring),
    .ring_enable_valid  (ring_enable_valid),
    .ring_enable_ring   (ring_enable_ring),
    .ring_disable_valid (ring_disable_valid),
    .ring_disable_ring  (ring_disable_ring),
    .limit_hold         (limit_hold),
    .ring_starved       (ring_starved)
  );

  // A4 and A5
  logic [5:0]   a5_ring;
  logic         a6_valid;
  logic [5:0]   a6_ring;
  logic [127:0] a6_data;
  logic [63:0]  a6_enable_a;
  logic [63:0]  a6_enable_b;
  logic [5:0]   a6_offset;
  logic         a6_has_a;
  logic         a6_full_a;
  logic         a6_has_b;
  logic [5:0]   a6_last_a;
  logic [5:0]   a6_last_b;
  logic         a6_close;
  logic [2:0]   a6_close_status;
  logic         a6_disable;
  logic         a6_end;
  logic [2:0]   a6_end_status;

  rse_aligner u_aligner (
    .clk             (clk),
    .rst             (rst),
    .a4_valid        (a4_valid),
    .a4_ring         (a4_ring),
    .a4_data         (a4_data),
    .a4_first        (a4_first),
    .a4_offset       (a4_offset),
    .a4_count        (a4_count),
    .a4_close        (a4_close),
    .a4_close_status (a4_close_status),
    .a4_disable      (a4_disable),
    .a4_end          (a4_end),
    .a4_end_status   (a4_end_status),
    .a5_ring         (a5_ring),
    .a6_valid        (a6_valid),
    .a6_ring         (a6_ring),
    .a6_data         (a6_data),
    .a6_enable_a     (a6_enable_a),
    .a6_enable_b     (a6_enable_b),
    .a6_offset       (a6_offset),
    .a6_has_a        (a6_has_a),
    .a6_full_a       (a6_full_a),
    .a6_has_b        (a6_has_b),
    .a6_last_a       (a6_last_a),
    .a6_last_b       (a6_last_b),
    .a6_close        (a6_close),
    .a6_close_status (a6_close_status),
    .a6_disable      (a6_disable),
    .a6_end          (a6_end),
    .a6_end_status   (a6_end_status)
  );

  // A6
  rse_open_lines #(
    .OPEN_LINES (OPEN_LINES)
  ) u_open_lines (
    .clk             (clk),
    .rst             (rst),
    .line_room       (line_room),
    .a5_ring         (a5_ring),
    .a6_valid        (a6_valid),
    .a6_ring         (a6_ring),
    .a6_data         (a6_data),
    .a6_enable_a     (a6_enable_a),
    .a6_enable_b     (a6_enable_b),
    .a6_offset       (a6_offset),
    .a6_has_a        (a6_has_a),
    .a6_full_a       (a6_full_a),
    .a6_has_b        (a6_has_b),
    .a6_last_a       (a6_last_a),
    .a6_last_b       (a6_last_b),
    .a6_close        (a6_close),
    .a6_close_status (a6_close_status),
    .a6_disable      (a6_disable),
    .a6_end          (a6_end),
    .a6_end_status   (a6_end_status),
    .line_valid      (line_valid),
    .line_ready      (line_ready),
    .line_ring       (line_ring),
    .line_data       (line_data),
    .line_first      (line_first),
    .line_last       (line_last),
    .line_empty      (line_empty),
    .line_end        (line_end),
    .line_status     (line_status)
  );

  // Every beat taken at the port must merge at A6 or end at A3 within seven
  // cycles. Beats stay in order, so the count of beats done is compared with
  // the count taken at the port seven cycles earlier.
  logic [4:0] beats_taken;
  logic [4:0] beats_done;
  logic [4:0] beats_taken_past [7];
  logic [4:0] beats_in_flight;
  logic [4:0] beats_overdue;

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_taken <= '0;
      beats_done <= '0;
      for (int k = 0; k < 7; k++) begin
        beats_taken_past[k] <= '0;
      end
    end else begin
      beats_taken <= beats_taken + 5'(tl_valid && tl_ready);
      beats_done <= beats_done + 5'(a3_drop) + 5'(a6_valid && !a6_disable);
      beats_taken_past[0] <= beats_taken;
      for (int k = 1; k < 7; k++) begin
        beats_taken_past[k] <= beats_taken_past[k-1];
      end
    end
  end

  assign beats_in_flight = beats_taken - beats_done;
  assign beats_overdue = beats_taken_past[6] - beats_done;

  assert property (@(posedge clk) disable iff (rst) beats_in_flight <= 5'd7);
  assert property (@(posedge clk) disable iff (rst) beats_overdue == 5'd0 || beats_overdue[4]);

endmodule
