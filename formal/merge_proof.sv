module rse_merge_side #(
  parameter bit MUTANT = 1'b0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         a4_valid,
  input  logic [5:0]   a4_ring,
  input  logic [127:0] a4_data,
  input  logic         a4_first,
  input  logic [5:0]   a4_offset,
  input  logic [4:0]   a4_count,
  input  logic         a4_close,
  input  logic [2:0]   a4_close_status,
  input  logic         a4_disable,
  input  logic         a4_end,
  input  logic [2:0]   a4_end_status,
  output logic         line_room,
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

  if (MUTANT) begin : g_aligner
    rse_aligner_mutant u_aligner (.*);
  end else begin : g_aligner
    rse_aligner u_aligner (.*);
  end

  rse_open_lines #(.OPEN_LINES(2)) u_open_lines (.*);

endmodule

// The arrival path from A4 to the line queue twice, as written and with the aligner replaced by
// build/formal's copy that carries one change. Both start in one state and take the same inputs.
module rse_merge_proof #(
  parameter bit CONSECUTIVE = 1'b1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         a4_valid,
  input  logic [5:0]   a4_ring,
  input  logic [127:0] a4_data,
  input  logic         a4_first,
  input  logic [5:0]   a4_offset,
  input  logic [4:0]   a4_count,
  input  logic         a4_close,
  input  logic [2:0]   a4_close_status,
  input  logic         a4_disable,
  input  logic         a4_end,
  input  logic [2:0]   a4_end_status,
  input  logic         line_ready
);

  localparam int QUEUE_ROWS = 9;

  logic         gold_line_room;
  logic         gold_line_valid;
  logic [5:0]   gold_line_ring;
  logic [511:0] gold_line_data;
  logic [5:0]   gold_line_first;
  logic [5:0]   gold_line_last;
  logic         gold_line_empty;
  logic         gold_line_end;
  logic [2:0]   gold_line_status;
  logic         gate_line_room;
  logic         gate_line_valid;
  logic [5:0]   gate_line_ring;
  logic [511:0] gate_line_data;
  logic [5:0]   gate_line_first;
  logic [5:0]   gate_line_last;
  logic         gate_line_empty;
  logic         gate_line_end;
  logic [2:0]   gate_line_status;

  rse_merge_side #(.MUTANT(1'b0)) u_gold (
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
    .line_room       (gold_line_room),
    .line_valid      (gold_line_valid),
    .line_ready      (line_ready),
    .line_ring       (gold_line_ring),
    .line_data       (gold_line_data),
    .line_first      (gold_line_first),
    .line_last       (gold_line_last),
    .line_empty      (gold_line_empty),
    .line_end        (gold_line_end),
    .line_status     (gold_line_status)
  );

  rse_merge_side #(.MUTANT(1'b1)) u_gate (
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
    .line_room       (gate_line_room),
    .line_valid      (gate_line_valid),
    .line_ready      (line_ready),
    .line_ring       (gate_line_ring),
    .line_data       (gate_line_data),
    .line_first      (gate_line_first),
    .line_last       (gate_line_last),
    .line_empty      (gate_line_empty),
    .line_end        (gate_line_end),
    .line_status     (gate_line_status)
  );

  // a beat carries at most 16 payload bytes, the header beat 12
  always @(*) assume(a4_count <= 5'd16 && (!a4_first || a4_count <= 5'd12));

  // Payload bytes take consecutive frame offsets, so a beat that continues its ring's open line
  // starts on the byte after that line's last one.
  logic continues;

  assign continues = u_gold.u_open_lines.continue_line && u_gold.a6_has_a;

  always @(*) begin
    if (CONSECUTIVE && u_gold.a6_valid && continues) begin
      assume(u_gold.a6_offset == u_gold.u_open_lines.read_last + 6'd1);
    end
  end

  // Byte 32 of a piece may differ only outside the piece's range. The change reaches no other bit
  // of the line registers, which merge_cone.ys checks, so those bits are left out here.
  function automatic bit byte_match(input logic [511:0] gold, input logic [511:0] gate, input logic [5:0] first,
                                    input logic [5:0] last);
    return first > 6'd32 || last < 6'd32 || gold[263:256] == gate[263:256];
  endfunction

  // aligner state; the enables of byte 32 are judged by what they write
  logic aligner_match;

  assign aligner_match =
       u_gold.g_aligner.u_aligner.a5_valid == u_gate.g_aligner.u_aligner.a5_valid
    && u_gold.g_aligner.u_aligner.a5_ring == u_gate.g_aligner.u_aligner.a5_ring
    && u_gold.g_aligner.u_aligner.a5_data == u_gate.g_aligner.u_aligner.a5_data
    && u_gold.g_aligner.u_aligner.a5_offset == u_gate.g_aligner.u_aligner.a5_offset
    && u_gold.g_aligner.u_aligner.a5_count == u_gate.g_aligner.u_aligner.a5_count
    && u_gold.g_aligner.u_aligner.a5_end_position == u_gate.g_aligner.u_aligner.a5_end_position
    && u_gold.g_aligner.u_aligner.a5_close == u_gate.g_aligner.u_aligner.a5_close
    && u_gold.g_aligner.u_aligner.a5_close_status == u_gate.g_aligner.u_aligner.a5_close_status
    && u_gold.g_aligner.u_aligner.a5_disable == u_gate.g_aligner.u_aligner.a5_disable
    && u_gold.g_aligner.u_aligner.a5_end == u_gate.g_aligner.u_aligner.a5_end
    && u_gold.g_aligner.u_aligner.a5_end_status == u_gate.g_aligner.u_aligner.a5_end_status
    && u_gold.a6_valid == u_gate.a6_valid
    && u_gold.a6_ring == u_gate.a6_ring
    && u_gold.a6_data == u_gate.a6_data
    && (u_gold.a6_enable_a & ~(64'd1 << 32)) == (u_gate.a6_enable_a & ~(64'd1 << 32))
    && (u_gold.a6_enable_b & ~(64'd1 << 32)) == (u_gate.a6_enable_b & ~(64'd1 << 32))
    && u_gold.a6_offset == u_gate.a6_offset
    && u_gold.a6_has_a == u_gate.a6_has_a
    && u_gold.a6_full_a == u_gate.a6_full_a
    && u_gold.a6_has_b == u_gate.a6_has_b
    && u_gold.a6_last_a == u_gate.a6_last_a
    && u_gold.a6_last_b == u_gate.a6_last_b
    && u_gold.a6_close == u_gate.a6_close
    && u_gold.a6_close_status == u_gate.a6_close_status
    && u_gold.a6_disable == u_gate.a6_disable
    && u_gold.a6_end == u_gate.a6_end
    && u_gold.a6_end_status == u_gate.a6_end_status;

  // the end position of a beat is at most 63 + 16, so as written no byte of the next line past 15 is enabled
  logic aligner_bounds;

  assign aligner_bounds = u_gold.g_aligner.u_aligner.a5_end_position <= 7'd79 && u_gold.a6_enable_b[63:16] == '0
                       && (!u_gold.a6_has_b || u_gold.a6_last_b < 6'd15);

  // open lines
  logic entries_match;

  always_comb begin
    entries_match = u_gold.u_open_lines.entry_valid == u_gate.u_open_lines.entry_valid
                 && u_gold.u_open_lines.hit == u_gate.u_open_lines.hit;
    for (int e = 0; e < 2; e++) begin
      entries_match = entries_match
        && u_gold.u_open_lines.entry_ring[e] == u_gate.u_open_lines.entry_ring[e]
        && u_gold.u_open_lines.entry_first[e] == u_gate.u_open_lines.entry_first[e]
        && u_gold.u_open_lines.entry_last[e] == u_gate.u_open_lines.entry_last[e]
        && u_gold.u_open_lines.newer[e] == u_gate.u_open_lines.newer[e]
        && byte_match(u_gold.u_open_lines.entry_data[e], u_gate.u_open_lines.entry_data[e],
                      u_gold.u_open_lines.entry_first[e], u_gold.u_open_lines.entry_last[e]);
    end
  end

  // line queue
  logic queue_match;

  always_comb begin
    queue_match = u_gold.u_open_lines.head_bank == u_gate.u_open_lines.head_bank
               && u_gold.u_open_lines.head_row == u_gate.u_open_lines.head_row
               && u_gold.u_open_lines.tail_bank == u_gate.u_open_lines.tail_bank
               && u_gold.u_open_lines.tail_row == u_gate.u_open_lines.tail_row
               && u_gold.u_open_lines.queued == u_gate.u_open_lines.queued
               && u_gold.u_open_lines.held == u_gate.u_open_lines.held;
    for (int b = 0; b < 2; b++) begin
      for (int q = 0; q < QUEUE_ROWS; q++) begin
        queue_match = queue_match
          && u_gold.u_open_lines.queue_ring[b][q] == u_gate.u_open_lines.queue_ring[b][q]
          && u_gold.u_open_lines.queue_first[b][q] == u_gate.u_open_lines.queue_first[b][q]
          && u_gold.u_open_lines.queue_last[b][q] == u_gate.u_open_lines.queue_last[b][q]
          && u_gold.u_open_lines.queue_empty[b][q] == u_gate.u_open_lines.queue_empty[b][q]
          && u_gold.u_open_lines.queue_end[b][q] == u_gate.u_open_lines.queue_end[b][q]
          && u_gold.u_open_lines.queue_status[b][q] == u_gate.u_open_lines.queue_status[b][q]
          && byte_match(u_gold.u_open_lines.queue_data[b][q], u_gate.u_open_lines.queue_data[b][q],
                        u_gold.u_open_lines.queue_first[b][q], u_gold.u_open_lines.queue_last[b][q]);
      end
    end
  end

  // outputs to the store
  logic outputs_match;

  assign outputs_match = gold_line_room == gate_line_room
                      && gold_line_valid == gate_line_valid
                      && gold_line_ring == gate_line_ring
                      && gold_line_first == gate_line_first
                      && gold_line_last == gate_line_last
                      && gold_line_empty == gate_line_empty
                      && gold_line_end == gate_line_end
                      && gold_line_status == gate_line_status
                      && byte_match(gold_line_data, gate_line_data, gold_line_first, gold_line_last);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Both start in reset with the pipeline empty, as after a reset of a few cycles, and every
  // register without a reset holds the same value in both.
  always @(*) begin
    if (!started) begin
      assume(rst && !u_gold.g_aligner.u_aligner.a5_valid && !u_gold.a6_valid);
      assume(u_gold.u_open_lines.entry_valid == '0 && u_gold.u_open_lines.hit == '0 && !u_gold.line_valid);
      assume(u_gold.u_open_lines.queued == '0 && u_gold.u_open_lines.held == '0);
      assume(!u_gold.u_open_lines.head_bank && u_gold.u_open_lines.head_row == '0);
      assume(!u_gold.u_open_lines.tail_bank && u_gold.u_open_lines.tail_row == '0);
      assume(aligner_match && aligner_bounds && entries_match && queue_match && outputs_match);
    end else begin
      assert(aligner_match);
      assert(aligner_bounds);
      assert(entries_match);
      assert(queue_match);
      assert(outputs_match);
    end
  end

endmodule
