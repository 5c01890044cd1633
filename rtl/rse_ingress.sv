module rse_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         tables_ready,
  input  logic [9:0]   free_lines,
  input  logic         line_room,
  input  logic         limit_hold,

  input  logic         tl_valid,
  output logic         tl_ready,
  input  logic [127:0] tl_data,
  input  logic         tl_last,

  input  logic         cfg_valid,
  output logic         cfg_ready,
  input  logic         cfg_write,
  input  logic [5:0]   cfg_ring,
  input  logic [1:0]   cfg_word,
  input  logic [31:0]  cfg_wdata,

  output logic         read_enable,
  output logic [5:0]   read_ring,
  output logic         header_read,
  output logic [5:0]   header_ring,

  output logic         a2_header,
  output logic         a2_payload,
  output logic         a2_config,
  output logic [5:0]   a2_ring,
  output logic [3:0]   a2_pdf,
  output logic [7:0]   a2_length,
  output logic         a2_hec_ok,
  output logic         a2_hopid_ok,
  output logic [4:0]   a2_count,
  output logic         a2_last,
  output logic         a2_length_error,
  output logic [127:0] a2_data
);

  // Free lines kept back for what the link has already taken. A beat is taken
  // only after a cycle in which the line queue and its output register held
  // at most three lines, and at most eight operations can then still release
  // two lines each, so at most 3 + 16 lines are not yet in the frame buffer.
  localparam logic [9:0] RESERVE = 10'd18;

  function automatic logic [7:0] header_crc(input logic [23:0] bits);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      crc = {crc[6:0], 1'b0} ^ ({8{crc[7] ^ bits[i]}} & 8'h07);
    end
    return crc;
  endfunction

  // skid buffer
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic [127:0] head_data;
  logic         head_last;
  logic [127:0] spare_data;
  logic         spare_last;
  logic         push;
  logic         pop;
  logic         head_new;

  assign push = tl_valid && tl_ready;
  assign skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
      tl_ready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      tl_ready <= tables_ready && skid_count_next <= 2'd1 && free_lines > RESERVE && line_room && !limit_hold;
    end
  end

  assert property (@(posedge clk) disable iff (rst) !$past(limit_hold) || !tl_ready);

  // the head beat was taken at the port on the last edge
  always_ff @(posedge clk) begin
    if (rst) begin
      head_new <= 1'b0;
    end else begin
      head_new <= (skid_count == 2'd0 && push) || (skid_count == 2'd1 && push && pop);
    end
  end

  // tl_ready is high only with an entry free, so a push never finds the skid full
  always_ff @(posedge clk) begin
    if ((skid_count == 2'd0 && push) || (skid_count == 2'd1 && push && pop)) begin
      head_data <= tl_data;
      head_last <= tl_last;
    end else if (skid_count == 2'd2 && pop) begin
      head_data <= spare_data;
      head_last <= spare_last;
    end
    if (skid_count == 2'd1 && push && !pop) begin
      spare_data <= tl_data;
      spare_last <= tl_last;
    end
  end

  // configuration request
  logic        config_pending;
  logic        config_write;
  logic [5:0]  config_ring;
  logic [1:0]  config_word;
  logic [31:0] config_wdata;
  logic        take_config;
  logic        take_beat;
  logic        in_packet;

  assign cfg_ready = tables_ready && !config_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_pending <= 1'b0;
    end else if (cfg_valid && cfg_ready) begin
      config_pending <= 1'b1;
    end else if (take_config) begin
      config_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid && cfg_ready) begin
      config_write <= cfg_write;
      config_ring <= cfg_ring;
      config_word <= cfg_word;
      config_wdata <= cfg_wdata;
    end
  end

  // A1 slot. A configuration access goes only between packets, ahead of a
  // waiting header, and only while that header has not yet waited, because a
  // beat may lose one cycle at A1 and still reach A6 within seven cycles of
  // the port.
  assign take_config = config_pending && !in_packet && line_room && (skid_count == 2'd0 || head_new);
  assign take_beat = !take_config && skid_count != 2'd0;
  assign pop = take_beat;

  // header checks
  logic [8:0] total;
  logic [8:0] remaining;
  logic [8:0] remaining_before;
  logic [4:0] capacity;
  logic [4:0] count;
  logic [5:0] packet_ring;
  logic       hec_ok;
  logic       hopid_ok;

  assign hec_ok = header_crc(head_data[31:8]) == head_data[7:0];
  assign hopid_ok = head_data[26:22] == 5'd0;
  assign total = (head_data[15:8] == 8'd0) ? 9'd256 : {1'b0, head_data[15:8]};
  assign remaining_before = in_packet ? remaining : total;
  assign capacity = in_packet ? 5'd16 : 5'd12;
  assign count = (remaining_before > 9'(capacity)) ? capacity : remaining_before[4:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet <= 1'b0;
    end else if (take_beat) begin
      in_packet <= !head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (take_beat) begin
      remaining <= remaining_before - 9'(count);
      if (!in_packet) begin
        packet_ring <= head_data[21:16];
      end
    end
  end

  assign read_enable = take_config || header_read;
  assign read_ring = take_config ? config_ring : head_data[21:16];

  // the uncovered count matters to headers alone, so its select skips the config mux
  assign header_read = take_beat && !in_packet;
  assign header_ring = head_data[21:16];

  // A2 registers
  always_ff @(posedge clk) begin
    if (rst) begin
      a2_header <= 1'b0;
      a2_payload <= 1'b0;
      a2_config <= 1'b0;
    end else begin
      a2_header <= take_beat && !in_packet;
      a2_payload <= take_beat && in_packet;
      a2_config <= take_config;
    end
  end

  always_ff @(posedge clk) begin
    if (take_config) begin
      a2_ring <= config_ring;
      a2_data <= {93'd0, config_write, config_word, config_wdata};
    end else if (take_beat) begin
      a2_ring <= in_packet ? packet_ring : head_data[21:16];
      a2_pdf <= head_data[31:28];
      a2_length <= head_data[15:8];
      a2_hec_ok <= hec_ok;
      a2_hopid_ok <= hopid_ok;
      a2_count <= count;
      a2_last <= head_last;
      a2_length_error <= head_last && (remaining_before > 9'(capacity) || remaining_before == 9'd0);
      a2_data <= head_data;
    end
  end

endmodule
