module rse_context (
  input  logic         clk,
  input  logic         rst,
  output logic         init_done,

  input  logic         read_enable,
  input  logic [5:0]   read_ring,
  input  logic         header_read,
  input  logic [5:0]   header_ring,

  input  logic         a2_header,
  input  logic         a2_payload,
  input  logic         a2_config,
  input  logic [5:0]   a2_ring,
  input  logic [3:0]   a2_pdf,
  input  logic [7:0]   a2_length,
  input  logic         a2_hec_ok,
  input  logic         a2_hopid_ok,
  input  logic [4:0]   a2_count,
  input  logic         a2_last,
  input  logic         a2_length_error,
  input  logic [127:0] a2_data,

  input  logic [639:0] ring_uncovered,
  input  logic [63:0]  ring_idle,
  input  logic [63:0]  ring_starved,

  output logic         limit_request,
  output logic         limit_below,
  output logic [5:0]   limit_ring,
  output logic [9:0]   limit_value,

  output logic         a4_valid,
  output logic [5:0]   a4_ring,
  output logic [127:0] a4_data,
  output logic         a4_first,
  output logic [5:0]   a4_offset,
  output logic [4:0]   a4_count,
  output logic         a4_close,
  output logic [2:0]   a4_close_status,
  output logic         a4_disable,
  output logic         a4_end,
  output logic [2:0]   a4_end_status,
  output logic         a3_drop,

  output logic         cfg_done,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_error,

  output logic         ring_enable_valid,
  output logic [5:0]   ring_enable_ring,
  output logic         ring_disable_valid,
  output logic [5:0]   ring_disable_ring,

  output logic         event_packet,
  output logic         event_hec,
  output logic         event_hopid,
  output logic         event_disabled,
  output logic         event_outside,
  output logic         event_limit,
  output logic         event_length,
  output logic         event_truncated
);

  // context word, state macro holds [17:0], mask macro holds [49:18]
  localparam int WORD = 50;
  localparam int ENABLED = 0;
  localparam int IN_FRAME = 1;
  localparam int OFFSET = 2;
  localparam int LIMIT = 8;
  localparam int SOF = 18;
  localparam int EOF = 34;
  localparam logic [WORD-1:0] RESET_WORD = WORD'(128) << LIMIT;

  localparam logic [2:0] STATUS_GOOD = 3'd0;
  localparam logic [2:0] STATUS_TRUNCATED = 3'd1;
  localparam logic [2:0] STATUS_LENGTH = 3'd2;
  localparam logic [2:0] STATUS_LIMIT = 3'd3;

  // write-back register and its delayed copy
  logic            r4_write;
  logic [5:0]      r4_ring;
  logic [WORD-1:0] r4_word;
  logic            r4_limit;
  logic            r4_stop;
  logic            r4_sof;
  logic            r4_eof;
  logic            r5_write;
  logic [5:0]      r5_ring;
  logic [WORD-1:0] r5_word;

  // reset sweep of the 64 entries
  logic [6:0] sweep;
  assign init_done = sweep[6];

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep <= '0;
    end else if (!init_done) begin
      sweep <= sweep + 7'd1;
    end
  end

  logic            ram_write;
  logic [5:0]      ram_write_ring;
  logic [WORD-1:0] ram_write_word;
  logic [63:0]     state_read;
  logic [63:0]     mask_read;

  assign ram_write = !init_done || r4_write;
  assign ram_write_ring = init_done ? r4_ring : sweep[5:0];
  assign ram_write_word = init_done ? r4_word : RESET_WORD;

  rse_ram_context u_ram_state (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_ring),
    .read_data     (state_read),
    .write_enable  (ram_write),
    .write_address (ram_write_ring),
    .write_data    ({46'd0, ram_write_word[SOF-1:0]}),
    .write_mask    ({64{1'b1}})
  );

  rse_ram_context u_ram_masks (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_ring),
    .read_data     (mask_read),
    .write_enable  (ram_write),
    .write_address (ram_write_ring),
    .write_data    ({32'd0, ram_write_word[WORD-1:SOF]}),
    .write_mask    ({64{1'b1}})
  );

  // A1: uncovered lines taken beside the context read
  logic [9:0] a2_uncovered;

  always_ff @(posedge clk) begin
    if (header_read) begin
      a2_uncovered <= ring_uncovered[10*header_ring +: 10];
    end
  end

  // A2: merge the two write-backs the read could not see
  logic [WORD-1:0] ram_word;
  logic [WORD-1:0] base_word;

  assign ram_word = {mask_read[WORD-SOF-1:0], state_read[SOF-1:0]};

  // the limit compare is made on every candidate and selected with the word
  logic merge_r4;
  logic merge_r5;
  logic base_limit;
  logic a2_starved;

  assign merge_r4 = r4_write && r4_ring == a2_ring;
  assign merge_r5 = r5_write && r5_ring == a2_ring;

  always_comb begin
    if (merge_r4) begin
      base_word = r4_word;
      base_limit = a2_uncovered >= r4_word[LIMIT +: 10];
    end else if (merge_r5) begin
      base_word = r5_word;
      base_limit = a2_uncovered >= r5_word[LIMIT +: 10];
    end else begin
      base_word = ram_word;
      base_limit = a2_uncovered >= ram_word[LIMIT +: 10];
    end
  end

  // A starved ring is discarded at its limit. Its flag joins each compare
  // before A3, so the loop selects the discard as it selects the compare.
  assign a2_starved = ring_starved[a2_ring];

  logic [15:0] base_sof_mask;
  logic [15:0] base_eof_mask;

  assign base_sof_mask = base_word[SOF +: 16];
  assign base_eof_mask = base_word[EOF +: 16];

  // A3 registers
  logic            a3_header;
  logic            a3_payload;
  logic            a3_config;
  logic [5:0]      a3_ring;
  logic [3:0]      a3_pdf;
  logic [7:0]      a3_length;
  logic            a3_hec_ok;
  logic            a3_hopid_ok;
  logic [4:0]      a3_count;
  logic            a3_last;
  logic            a3_length_error;
  logic [127:0]    a3_data;
  logic [WORD-1:0] a3_base;
  logic            a3_base_sof;
  logic            a3_base_eof;
  logic [9:0]      a3_uncovered;
  logic            a3_base_limit;
  logic            a3_base_stop;
  logic            a3_starved;
  logic            a3_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      a3_header <= 1'b0;
      a3_payload <= 1'b0;
      a3_config <= 1'b0;
    end else begin
      a3_header <= a2_header;
      a3_payload <= a2_payload;
      a3_config <= a2_config;
    end
  end

  always_ff @(posedge clk) begin
    a3_ring <= a2_ring;
    a3_pdf <= a2_pdf;
    a3_length <= a2_length;
    a3_hec_ok <= a2_hec_ok;
    a3_hopid_ok <= a2_hopid_ok;
    a3_count <= a2_count;
    a3_last <= a2_last;
    a3_length_error <= a2_length_error;
    a3_data <= a2_data;
    a3_base <= base_word;
    a3_base_sof <= base_sof_mask[a2_pdf];
    a3_base_eof <= base_eof_mask[a2_pdf];
    a3_uncovered <= a2_uncovered;
    a3_base_limit <= base_limit;
    a3_base_stop <= base_limit && a2_starved;
    a3_starved <= a2_starved && !(limit_below && a2_ring == a3_ring);
    a3_idle <= ring_idle[a2_ring];
  end

  // A3 loop: the previous result wins over the merged base
  logic            write_back;
  logic            loop_hit;
  logic [WORD-1:0] state;
  logic            enabled;
  logic            in_frame;
  logic [5:0]      offset;
  logic            sof;
  logic            eof;
  logic            at_limit;
  logic            stop;

  // The ring compare is made a cycle early, between the ops entering A3 and
  // A4, so that the loop holds only the select and not the compare.
  always_ff @(posedge clk) begin
    if (rst) begin
      loop_hit <= 1'b0;
    end else begin
      loop_hit <= write_back && a2_ring == a3_ring;
    end
  end

  assert property (@(posedge clk) disable iff (rst) loop_hit == (r4_write && r4_ring == a3_ring));

  assign state = loop_hit ? r4_word : a3_base;
  assign enabled = state[ENABLED];
  assign in_frame = state[IN_FRAME];
  assign offset = state[OFFSET +: 6];

  // flags of both candidates are formed apart and selected late to keep the loop short
  assign sof = loop_hit ? r4_sof : a3_base_sof;
  assign eof = loop_hit ? r4_eof : a3_base_eof;
  assign at_limit = loop_hit ? r4_limit : a3_base_limit;
  assign stop = loop_hit ? r4_stop : a3_base_stop;

  assert property (@(posedge clk) disable iff (rst) !a3_header || at_limit == (a3_uncovered >= state[LIMIT +: 10]));
  assert property (@(posedge clk) disable iff (rst) r4_limit == (a3_uncovered >= r4_word[LIMIT +: 10]));
  assert property (@(posedge clk) disable iff (rst) !a3_header || stop == (at_limit && a3_starved));
  assert property (@(posedge clk) disable iff (rst) !a3_header || (sof == state[SOF + int'(a3_pdf)] && eof == state[EOF + int'(a3_pdf)]));

  // header decisions in discard order
  logic checked;
  logic accept;
  logic discard_disabled;
  logic discard_outside;
  logic discard_limit;
  logic truncate;
  logic limit_close;
  logic header_end;
  logic [5:0] start_offset;
  logic [WORD-1:0] header_word;

  assign checked = a3_header && a3_hec_ok && a3_hopid_ok;
  assign discard_disabled = checked && !enabled;
  assign discard_outside = checked && enabled && !sof && !in_frame;
  assign discard_limit = checked && enabled && (sof || in_frame) && stop;
  assign accept = checked && enabled && (sof || in_frame) && !stop;
  assign truncate = accept && sof && in_frame;
  assign limit_close = discard_limit && in_frame;
  assign header_end = accept && a3_last && (eof || a3_length_error);
  assign start_offset = sof ? 6'd0 : offset;

  // a header accepted at its limit asks for the limit hold, one below it ends its starvation
  assign limit_request = accept && at_limit;
  assign limit_below = accept && !at_limit;
  assign limit_ring = a3_ring;
  assign limit_value = state[LIMIT +: 10];

  // offset sums on both candidates, selected after the adders
  logic [5:0] loop_end;
  logic [5:0] base_end;
  logic [5:0] loop_first;
  logic [5:0] base_first;
  logic [5:0] end_offset;
  logic [5:0] first_offset;

  assign loop_end = r4_word[OFFSET +: 6] + a3_length[5:0];
  assign base_end = a3_base[OFFSET +: 6] + a3_length[5:0];
  assign loop_first = r4_word[OFFSET +: 6] + 6'(a3_count);
  assign base_first = a3_base[OFFSET +: 6] + 6'(a3_count);
  assign end_offset = sof ? a3_length[5:0] : (loop_hit ? loop_end : base_end);
  assign first_offset = sof ? 6'(a3_count) : (loop_hit ? loop_first : base_first);

  always_comb begin
    header_word = state;
    header_word[IN_FRAME] = accept && !eof && !(a3_last && a3_length_error);
    header_word[OFFSET +: 6] = accept ? end_offset : offset;
  end

  // packet state for the payload beats behind an accepted header
  logic            packet_active;
  logic [5:0]      packet_offset;
  logic            packet_eof;
  logic [WORD-1:0] packet_word;
  logic            payload_live;
  logic            payload_end;
  logic            correction;
  logic [WORD-1:0] correction_word;

  assign payload_live = a3_payload && packet_active;
  assign payload_end = payload_live && a3_last && (packet_eof || a3_length_error);
  assign correction = payload_live && a3_last && a3_length_error;

  always_comb begin
    correction_word = packet_word;
    correction_word[IN_FRAME] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_active <= 1'b0;
    end else if (a3_header) begin
      packet_active <= accept && !a3_last;
    end else if (a3_payload && a3_last) begin
      packet_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (a3_header) begin
      packet_offset <= first_offset;
      packet_eof <= eof;
      packet_word <= header_word;
    end else if (payload_live) begin
      packet_offset <= packet_offset + 6'(a3_count);
    end
  end

  // configuration operations, request carried in the data lanes
  logic        config_write;
  logic [1:0]  config_word;
  logic [31:0] config_wdata;
  logic        enable_request;
  logic        do_enable;
  logic        do_disable;
  logic        config_error;
  logic        config_store;
  logic [WORD-1:0] config_result;
  logic [31:0] config_read;

  assign config_write = a3_data[34];
  assign config_word = a3_data[33:32];
  assign config_wdata = a3_data[31:0];
  assign enable_request = a3_config && config_write && config_word == 2'd0 && config_wdata[0];
  assign do_enable = enable_request && !enabled && a3_idle;
  assign config_error = enable_request && !do_enable;
  assign do_disable = a3_config && config_write && config_word == 2'd0 && !config_wdata[0] && enabled;
  assign config_store = do_enable || do_disable || (a3_config && config_write && (config_word == 2'd1 || config_word == 2'd2));

  always_comb begin
    config_result = state;
    if (do_enable) begin
      config_result[ENABLED] = 1'b1;
      config_result[IN_FRAME] = 1'b0;
      config_result[OFFSET +: 6] = 6'd0;
    end
    if (do_disable) begin
      config_result[ENABLED] = 1'b0;
      config_result[IN_FRAME] = 1'b0;
    end
    if (config_word == 2'd1) begin
      config_result[SOF +: 16] = config_wdata[15:0];
      config_result[EOF +: 16] = config_wdata[31:16];
    end
    if (config_word == 2'd2) begin
      config_result[LIMIT +: 10] = config_wdata[9:0];
    end
  end

  always_comb begin
    case (config_word)
      2'd0: config_read = {31'd0, enabled};
      2'd1: config_read = {state[EOF +: 16], state[SOF +: 16]};
      2'd2: config_read = {22'd0, state[LIMIT +: 10]};
      default: config_read = {30'd0, in_frame, 1'b0};
    endcase
  end

  // write-back
  assign write_back = accept || limit_close || correction || config_store;

  always_ff @(posedge clk) begin
    if (rst) begin
      r4_write <= 1'b0;
      r5_write <= 1'b0;
    end else begin
      r4_write <= write_back;
      r5_write <= r4_write;
    end
  end

  logic [WORD-1:0] write_word;

  always_comb begin
    if (a3_header) begin
      write_word = header_word;
    end else if (a3_payload) begin
      write_word = correction_word;
    end else begin
      write_word = config_result;
    end
  end

  // The limit compare and the mask bits for the op behind are taken as the
  // word is written, the compare on each source of the limit field, so the
  // comparators and the PDF selects stay out of the loop.
  logic loop_limit;
  logic base_limit_next;
  logic packet_limit;
  logic config_limit;
  logic write_limit;

  assign loop_limit = a2_uncovered >= r4_word[LIMIT +: 10];
  assign base_limit_next = a2_uncovered >= a3_base[LIMIT +: 10];
  assign packet_limit = a2_uncovered >= packet_word[LIMIT +: 10];
  assign config_limit = a2_uncovered >= config_wdata[9:0];

  logic [15:0] write_sof_mask;
  logic [15:0] write_eof_mask;

  assign write_sof_mask = write_word[SOF +: 16];
  assign write_eof_mask = write_word[EOF +: 16];

  always_comb begin
    if (a3_payload && !a3_header) begin
      write_limit = packet_limit;
    end else if (!a3_header && config_word == 2'd2) begin
      write_limit = config_limit;
    end else begin
      write_limit = loop_hit ? loop_limit : base_limit_next;
    end
  end

  always_ff @(posedge clk) begin
    r4_ring <= a3_ring;
    r4_word <= write_word;
    r4_limit <= write_limit;
    // the flag read at A2 misses the end of starvation by the header now at A3
    r4_stop <= write_limit && a2_starved && !limit_below;
    r4_sof <= write_sof_mask[a2_pdf];
    r4_eof <= write_eof_mask[a2_pdf];
    r5_ring <= r4_ring;
    r5_word <= r4_word;
  end

  // beat to the aligner
  logic beat_passes;

  assign beat_passes = accept || limit_close || (payload_live && (a3_count != 5'd0 || payload_end));
  assign a3_drop = (a3_header || a3_payload) && !beat_passes;

  always_ff @(posedge clk) begin
    if (rst) begin
      a4_valid <= 1'b0;
    end else begin
      a4_valid <= beat_passes || do_disable;
    end
  end

  always_ff @(posedge clk) begin
    a4_ring <= a3_ring;
    a4_data <= a3_data;
    a4_first <= a3_header;
    a4_offset <= a3_header ? start_offset : packet_offset;
    a4_count <= (accept || payload_live) ? a3_count : 5'd0;
    a4_close <= truncate || limit_close;
    a4_close_status <= truncate ? STATUS_TRUNCATED : STATUS_LIMIT;
    a4_disable <= do_disable;
    a4_end <= header_end || payload_end;
    a4_end_status <= a3_length_error ? STATUS_LENGTH : STATUS_GOOD;
  end

  // event pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_done <= 1'b0;
      cfg_error <= 1'b0;
      ring_enable_valid <= 1'b0;
      ring_disable_valid <= 1'b0;
      event_packet <= 1'b0;
      event_hec <= 1'b0;
      event_hopid <= 1'b0;
      event_disabled <= 1'b0;
      event_outside <= 1'b0;
      event_limit <= 1'b0;
      event_length <= 1'b0;
      event_truncated <= 1'b0;
    end else begin
      cfg_done <= a3_config;
      cfg_error <= config_error;
      ring_enable_valid <= do_enable;
      ring_disable_valid <= do_disable;
      event_packet <= accept;
      event_hec <= a3_header && !a3_hec_ok;
      event_hopid <= a3_header && a3_hec_ok && !a3_hopid_ok;
      event_disabled <= discard_disabled;
      event_outside <= discard_outside;
      event_limit <= discard_limit;
      event_length <= (accept && a3_last && a3_length_error) || correction;
      event_truncated <= truncate;
    end
  end

  always_ff @(posedge clk) begin
    if (a3_config) begin
      cfg_rdata <= config_read;
    end
  end

  always_ff @(posedge clk) begin
    ring_enable_ring <= a3_ring;
    ring_disable_ring <= a3_ring;
  end

endmodule
