module rse_write_fifo #(
  parameter int COMMANDS = 32,
  parameter int RESPONSES = 16,
  parameter int PENDING_LIMIT = 127
) (
  // core side
  input  logic         clk,
  input  logic         rst,
  input  logic         clk_rst_n,
  output logic         core_hold,
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic         beat_start,
  input  logic [63:0]  beat_addr,
  input  logic         beat_len,
  input  logic [255:0] beat_data,
  input  logic [4:0]   beat_first,
  input  logic [4:0]   beat_last,
  output logic         resp_valid,
  input  logic         resp_ready,
  output logic         resp_error,

  // host side
  input  logic         host_clk,
  input  logic         host_rst,
  output logic         host_hold,
  output logic         command_valid,
  input  logic         command_pop,
  output logic [63:0]  command_address,
  output logic         command_len,
  output logic         read_available,
  input  logic         read_request,
  output logic [255:0] read_data,
  output logic [31:0]  read_strobe,
  output logic         read_last,
  input  logic         response_push,
  input  logic         response_error,
  output logic         response_room,
  output logic         flush,
  output logic         flush_settled,
  input  logic         writer_idle
);

  localparam int BEATS = 64;
  localparam int BEAT_BITS = $clog2(BEATS) + 1;
  localparam int COMMAND_BITS = $clog2(COMMANDS) + 1;
  localparam int RESPONSE_BITS = $clog2(RESPONSES) + 1;

  // pointers are at most eight bits, zero-extended; each increment is cast to its own width
  // first, because the cast to eight bits would otherwise carry out of the top bit
  function automatic logic [7:0] to_gray(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] to_binary(input logic [7:0] value);
    logic [7:0] result;
    result[7] = value[7];
    for (int i = 6; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // storage written on clk_core and read on the host side once its pointer has crossed
  logic [4:0]  range_first [BEATS];
  logic [4:0]  range_last [BEATS];
  logic        range_end [BEATS];
  logic [58:0] command_line [COMMANDS];
  logic        command_two [COMMANDS];

  // storage written on clk_host and read on the core side
  logic        response_bad [RESPONSES];

  // core side state
  logic [BEAT_BITS-1:0]     beat_wptr;
  logic [BEAT_BITS-1:0]     beat_wptr_gray;
  logic [COMMAND_BITS-1:0]  command_wptr;
  logic [COMMAND_BITS-1:0]  command_wptr_gray;
  logic [RESPONSE_BITS-1:0] response_rptr;
  logic [RESPONSE_BITS-1:0] response_rptr_gray;
  logic [BEAT_BITS-1:0]     beat_rptr_sync;
  logic [BEAT_BITS-1:0]     beat_rptr_seen;
  logic [COMMAND_BITS-1:0]  command_rptr_sync;
  logic [COMMAND_BITS-1:0]  command_rptr_seen;
  logic [RESPONSE_BITS-1:0] response_wptr_sync;
  logic [RESPONSE_BITS-1:0] response_wptr_seen;
  logic                     host_request_seen;
  logic                     host_done_seen;
  logic                     core_done;
  logic                     core_done_next;
  logic [2:0]               core_settle;
  logic [2:0]               core_release;
  logic                     core_keep;
  logic                     core_room;
  logic                     push;
  logic                     push_write;
  logic                     in_write;
  logic                     in_write_next;
  logic [7:0]               pending;
  logic [7:0]               pending_next;
  logic [BEAT_BITS-1:0]     beats_used_next;
  logic [COMMAND_BITS-1:0]  commands_used_next;
  logic                     response_available;
  logic                     response_free;
  logic                     response_take;
  logic                     response_invent;
  logic                     core_flush_complete;

  // host side state
  logic [BEAT_BITS-1:0]     beat_rptr;
  logic [BEAT_BITS-1:0]     beat_rptr_gray;
  logic [COMMAND_BITS-1:0]  command_rptr;
  logic [COMMAND_BITS-1:0]  command_rptr_gray;
  logic [RESPONSE_BITS-1:0] response_wptr;
  logic [RESPONSE_BITS-1:0] response_wptr_gray;
  logic [BEAT_BITS-1:0]     beat_wptr_sync;
  logic [BEAT_BITS-1:0]     beat_wptr_seen;
  logic [COMMAND_BITS-1:0]  command_wptr_sync;
  logic [COMMAND_BITS-1:0]  command_wptr_seen;
  logic [RESPONSE_BITS-1:0] response_rptr_sync;
  logic [RESPONSE_BITS-1:0] response_rptr_seen;
  logic                     core_request_seen;
  logic                     core_done_seen;
  logic                     host_done;
  logic                     host_done_next;
  logic [2:0]               host_settle;
  logic [2:0]               host_release;
  logic                     host_run;
  logic                     host_active;
  logic [RESPONSE_BITS-1:0] responses_used;
  logic [5:0]               read_address;

  // The side in reset keeps its crossing pointers frozen until the other side shows that it
  // ignores them (its done level, or its own reset), then clears them with its clock running.
  // It leaves reset three cycles after both done levels are seen, so that the cleared pointers
  // have settled in the other side's synchronizers.
  // The settle and release waits are shift registers that fill with ones while their condition
  // holds and clear when it falls, so that a four-state simulation resolves them from an
  // unknown start within three cycles of a known condition (a counter plus one stays unknown).

  // core side: crossing control
  // The host's levels are seen as low while clk_rst_n stops clk_core (see core_done below).
  rse_sync u_host_request_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (host_rst),
    .q     (host_request_seen)
  );

  rse_sync u_host_done_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (host_done),
    .q     (host_done_seen)
  );

  rse_sync #(.WIDTH(BEAT_BITS)) u_beat_rptr_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (beat_rptr_gray),
    .q     (beat_rptr_sync)
  );

  rse_sync #(.WIDTH(COMMAND_BITS)) u_command_rptr_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (command_rptr_gray),
    .q     (command_rptr_sync)
  );

  rse_sync #(.WIDTH(RESPONSE_BITS)) u_response_wptr_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (response_wptr_gray),
    .q     (response_wptr_sync)
  );

  always_ff @(posedge clk) begin
    beat_rptr_seen <= BEAT_BITS'(to_binary(8'(beat_rptr_sync)));
    command_rptr_seen <= COMMAND_BITS'(to_binary(8'(command_rptr_sync)));
    response_wptr_seen <= RESPONSE_BITS'(to_binary(8'(response_wptr_sync)));
  end

  assign core_flush_complete = core_settle[2] && !in_write && pending == '0 && !resp_valid;
  assign core_done_next = rst ? (host_request_seen || host_done_seen) : (host_request_seen && core_flush_complete);

  // clk_rst_n stops clk_core, so core_done is cleared while it is low: the host side then sees
  // a known done level in a power-up reset before clk_core runs, and waits for it as it would for
  // a core whose clock had not yet cleared its pointers. clk_core starts only after clk_rst_n has
  // risen, through the clock mux's synchronizers, so the clear never ends near a clk_core edge.
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      core_done <= 1'b0;
    end else begin
      core_done <= core_done_next;
    end
  end

  always_ff @(posedge clk) begin
    core_settle <= {core_settle[1:0], 1'b1} & {3{!rst && host_request_seen}};
    core_release <= {core_release[1:0], 1'b1} & {3{rst && core_done && host_done_seen}};

  end

  assign core_hold = !core_release[2];

  // core side: beat push
  assign push = beat_valid && beat_ready;
  assign push_write = beat_valid && core_keep;
  assign in_write_next = push ? (beat_start && beat_len) : in_write;
  assign pending_next = pending + {7'd0, push && beat_start} - {7'd0, response_take || response_invent};
  assign beats_used_next = beat_wptr + {{(BEAT_BITS-1){1'b0}}, push_write} - beat_rptr_seen;
  assign core_room = beats_used_next < BEAT_BITS'(BEATS)
                     && commands_used_next < COMMAND_BITS'(COMMANDS)
                     && pending_next < 8'(PENDING_LIMIT);
  assign commands_used_next = command_wptr + {{(COMMAND_BITS-1){1'b0}}, push_write && beat_start} - command_rptr_seen;

  // In a flush for a host reset only the second beat of a started write is taken, and dropped,
  // so that the store never stops half way through a write.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_ready <= 1'b0;
      core_keep <= 1'b0;
      in_write <= 1'b0;
      pending <= '0;
    end else begin
      in_write <= in_write_next;
      pending <= pending_next;
      if (host_request_seen || core_done_next) begin
        beat_ready <= in_write_next;
        core_keep <= 1'b0;
      end else begin
        beat_ready <= core_room;
        core_keep <= core_room;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_done_next) begin
      beat_wptr <= '0;
      beat_wptr_gray <= '0;
      command_wptr <= '0;
      command_wptr_gray <= '0;
    end else if (push_write) begin
      beat_wptr <= beat_wptr + 1'b1;
      beat_wptr_gray <= BEAT_BITS'(to_gray(8'(BEAT_BITS'(beat_wptr + 1'b1))));
      if (beat_start) begin
        command_wptr <= command_wptr + 1'b1;
        command_wptr_gray <= COMMAND_BITS'(to_gray(8'(COMMAND_BITS'(command_wptr + 1'b1))));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_write) begin
      range_first[beat_wptr[5:0]] <= beat_first;
      range_last[beat_wptr[5:0]] <= beat_last;
      range_end[beat_wptr[5:0]] <= !(beat_start && beat_len);
      if (beat_start) begin
        command_line[command_wptr[COMMAND_BITS-2:0]] <= beat_addr[63:5];
        command_two[command_wptr[COMMAND_BITS-2:0]] <= beat_len;
      end
    end
  end

  // beat data
  for (genvar slice = 0; slice < 4; slice++) begin : g_data
    rse_ram_fifo u_ram (
      .write_clk     (clk),
      .write_enable  (push_write),
      .write_address (beat_wptr[5:0]),
      .write_data    (beat_data[64*slice+:64]),
      .read_clk      (host_clk),
      .read_enable   (read_request),
      .read_address  (read_address),
      .read_data     (read_data[64*slice+:64])
    );
  end

  // core side: responses
  // Once a host reset has been seen and the frozen pointers have settled, every write still
  // unanswered after the responses already queued gets an error response.
  assign response_available = response_rptr != response_wptr_seen;
  assign response_free = !resp_valid || resp_ready;
  assign response_take = response_free && response_available && !rst && !core_done;
  assign response_invent = response_free && !response_available && !rst && !core_done
                           && core_settle[2] && pending != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      resp_valid <= 1'b0;
      resp_error <= 1'b0;
    end else if (response_take) begin
      resp_valid <= 1'b1;
      resp_error <= response_bad[response_rptr[RESPONSE_BITS-2:0]];
    end else if (response_invent) begin
      resp_valid <= 1'b1;
      resp_error <= 1'b1;
    end else if (resp_ready) begin
      resp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_done_next) begin
      response_rptr <= '0;
      response_rptr_gray <= '0;
    end else if (response_take) begin
      response_rptr <= response_rptr + 1'b1;
      response_rptr_gray <= RESPONSE_BITS'(to_gray(8'(RESPONSE_BITS'(response_rptr + 1'b1))));
    end
  end

  // host side: crossing control
  rse_sync u_core_request_sync (
    .clk   (host_clk),
    .rst_n (1'b1),
    .d     (rst),
    .q     (core_request_seen)
  );

  rse_sync u_core_done_sync (
    .clk   (host_clk),
    .rst_n (1'b1),
    .d     (core_done),
    .q     (core_done_seen)
  );

  rse_sync #(.WIDTH(BEAT_BITS)) u_beat_wptr_sync (
    .clk   (host_clk),
    .rst_n (1'b1),
    .d     (beat_wptr_gray),
    .q     (beat_wptr_sync)
  );

  rse_sync #(.WIDTH(COMMAND_BITS)) u_command_wptr_sync (
    .clk   (host_clk),
    .rst_n (1'b1),
    .d     (command_wptr_gray),
    .q     (command_wptr_sync)
  );

  rse_sync #(.WIDTH(RESPONSE_BITS)) u_response_rptr_sync (
    .clk   (host_clk),
    .rst_n (1'b1),
    .d     (response_rptr_gray),
    .q     (response_rptr_sync)
  );

  always_ff @(posedge host_clk) begin
    beat_wptr_seen <= BEAT_BITS'(to_binary(8'(beat_wptr_sync)));
    command_wptr_seen <= COMMAND_BITS'(to_binary(8'(command_wptr_sync)));
    response_rptr_seen <= RESPONSE_BITS'(to_binary(8'(response_rptr_sync)));
  end

  assign host_done_next = host_rst ? (core_request_seen || core_done_seen)
                                   : (core_request_seen && host_settle[2] && writer_idle);

  always_ff @(posedge host_clk) begin
    host_done <= host_done_next;

    host_settle <= {host_settle[1:0], 1'b1} & {3{!host_rst && core_request_seen}};
    host_release <= {host_release[1:0], 1'b1} & {3{host_rst && host_done && core_done_seen}};

    host_run <= !host_rst && !core_request_seen && !host_done_next;
    host_active <= !host_rst && !host_done_next;
  end

  assign host_hold = !host_release[2];
  assign flush = !host_run;
  assign flush_settled = host_settle[2];

  // host side: commands and beats
  assign command_valid = host_run && command_rptr != command_wptr_seen;
  assign command_address = {command_line[command_rptr[COMMAND_BITS-2:0]], 5'd0};
  assign command_len = command_two[command_rptr[COMMAND_BITS-2:0]];
  assign read_available = host_active && beat_rptr != beat_wptr_seen;
  assign read_address = beat_rptr[5:0];

  always_ff @(posedge host_clk) begin
    if (host_done_next) begin
      beat_rptr <= '0;
      beat_rptr_gray <= '0;
      command_rptr <= '0;
      command_rptr_gray <= '0;
    end else begin
      if (read_request) begin
        beat_rptr <= beat_rptr + 1'b1;
        beat_rptr_gray <= BEAT_BITS'(to_gray(8'(BEAT_BITS'(beat_rptr + 1'b1))));
      end
      if (command_pop) begin
        command_rptr <= command_rptr + 1'b1;
        command_rptr_gray <= COMMAND_BITS'(to_gray(8'(COMMAND_BITS'(command_rptr + 1'b1))));
      end
    end
  end

  always_ff @(posedge host_clk) begin
    if (read_request) begin
      for (int i = 0; i < 32; i++) begin
        read_strobe[i] <= 5'(i) >= range_first[read_address] && 5'(i) <= range_last[read_address];
      end
      read_last <= range_end[read_address];
    end
  end

  // host side: responses
  assign responses_used = response_wptr - response_rptr_seen;
  assign response_room = responses_used <= RESPONSE_BITS'(RESPONSES - 2);

  always_ff @(posedge host_clk) begin
    if (response_push) begin
      response_bad[response_wptr[RESPONSE_BITS-2:0]] <= response_error;
    end
  end

  always_ff @(posedge host_clk) begin
    if (host_done_next) begin
      response_wptr <= '0;
      response_wptr_gray <= '0;
    end else if (response_push) begin
      response_wptr <= response_wptr + 1'b1;
      response_wptr_gray <= RESPONSE_BITS'(to_gray(8'(RESPONSE_BITS'(response_wptr + 1'b1))));
    end
  end

endmodule
