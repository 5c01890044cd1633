module rse_lists (
  input  logic             clk,
  input  logic             rst,

  input  logic             line_valid,
  output logic             line_ready,
  input  logic [5:0]       line_ring,
  input  logic [511:0]     line_data,
  input  logic [5:0]       line_first,
  input  logic [5:0]       line_last,
  input  logic             line_empty,
  input  logic             line_end,
  input  logic [2:0]       line_status,

  input  logic             ring_enable_valid,
  input  logic [5:0]       ring_enable_ring,
  input  logic             ring_disable_valid,
  input  logic [5:0]       ring_disable_ring,

  output logic             buffer_write_valid,
  output logic             buffer_write_bank,
  output logic [7:0]       buffer_write_row,
  output logic [511:0]     buffer_write_data,

  input  logic [5:0]       select_ring,
  output logic [8:0]       select_head,
  output logic [1:0]       read_allowed,
  input  logic             drain_read_valid,
  input  logic [5:0]       drain_read_ring,
  input  logic [8:0]       drain_read_line,
  output logic [1:0][31:0] entry_data,

  output logic [63:0]      ring_has_lines,
  output logic [63:0]      ring_enabled,
  output logic [63:0]      ring_dropping,
  output logic [9:0]       free_lines,
  output logic [639:0]     ring_lines,
  output logic             init_done,

  output logic             append_valid,
  output logic [5:0]       append_ring,
  output logic [5:0]       append_last,
  output logic             append_empty,
  output logic             append_end,
  input  logic             append_uncovered
);

  localparam int SPARES = 4;

  // per-ring state
  logic [63:0]      enabled;
  logic [63:0]      dropping;
  logic [63:0]      has_tail;
  logic [63:0]      tail_wanted;
  logic [8:0]       head [64];
  logic [8:0]       tail [64];
  logic [9:0]       count [64];

  // per-bank free state
  logic [1:0][7:0]  free_head;
  logic [1:0][8:0]  free_count;
  logic [7:0]       spare [2][SPARES];
  logic [1:0][1:0]  spare_read;
  logic [1:0][1:0]  spare_write;
  logic [1:0][2:0]  spare_count;
  logic [1:0]       push_pending;
  logic [1:0][7:0]  push_row;
  logic [1:0]       refill_pending;
  logic [1:0]       head_pending;
  logic [1:0][5:0]  head_ring;

  logic             init_active;
  logic [7:0]       init_row;
  logic [9:0]       free_total;
  logic             bank_toggle;

  logic             list_write_valid;
  logic             list_write_bank;
  logic [7:0]       list_write_row;
  logic [25:0]      list_write_entry;
  logic [5:0]       list_write_ring;

  // arrival decision
  logic             final_marker;
  logic             store_final;
  logic             hold_final;
  logic             discard;
  logic             store_line;
  logic [1:0]       spare_ready;
  logic             alloc_possible;
  logic             alloc_bank;
  logic [8:0]       alloc_line;
  logic             enable_alloc;
  logic [5:0]       enable_alloc_ring;
  logic             accept;
  logic             store;
  logic             alloc_take;
  logic [8:0]       store_tail;

  assign final_marker = line_empty && line_end && (line_status == 3'd5);
  assign store_final  = dropping[line_ring] && final_marker && has_tail[line_ring];
  assign hold_final   = dropping[line_ring] && final_marker && !has_tail[line_ring] && tail_wanted[line_ring];
  assign discard      = (dropping[line_ring] || !enabled[line_ring]) && !store_final && !hold_final;
  assign store_line   = !dropping[line_ring] && enabled[line_ring] && has_tail[line_ring];

  assign spare_ready[0] = spare_count[0] != 3'd0;
  assign spare_ready[1] = spare_count[1] != 3'd0;
  assign alloc_possible = |spare_ready;
  assign alloc_bank     = spare_ready[1] && (bank_toggle || !spare_ready[0]);
  assign alloc_line     = {alloc_bank, spare[alloc_bank][spare_read[alloc_bank]]};

  always_comb begin
    enable_alloc_ring = 6'd0;
    for (int ring = 63; ring >= 0; ring--) begin
      if (tail_wanted[ring]) enable_alloc_ring = 6'(ring);
    end
  end

  // a pending enable takes the spare line first, so an arrival waits one cycle
  assign enable_alloc = init_done && (|tail_wanted) && alloc_possible;

  assign line_ready = init_done && (discard || store_final || (store_line && alloc_possible && !enable_alloc));
  assign accept     = line_valid && line_ready;
  assign store      = accept && (store_final || store_line);
  assign alloc_take = enable_alloc || (accept && store_line);
  assign store_tail = tail[line_ring];

  assign buffer_write_valid = store && !line_empty;
  assign buffer_write_bank  = store_tail[8];
  assign buffer_write_row   = store_tail[7:0];
  assign buffer_write_data  = line_data;

  // list port arbitration
  logic [1:0]       port_init;
  logic [1:0]       port_arrival;
  logic [1:0]       port_drain;
  logic [1:0]       port_spill;
  logic [1:0]       port_refill;
  logic [1:0]       alloc_pop;
  logic [1:0][7:0]  spill_row;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic        enable;
    logic        write_enable;
    logic [7:0]  address;
    logic [31:0] write_data;

    assign alloc_pop[bank]    = alloc_take && (alloc_bank == bank[0]);
    assign spill_row[bank]    = spare[bank][spare_read[bank]];
    assign port_init[bank]    = init_active;
    assign port_arrival[bank] = !init_active && list_write_valid && (list_write_bank == bank[0]);
    assign port_drain[bank]   = !init_active && !port_arrival[bank] && drain_read_valid && (drain_read_line[8] == bank[0]);
    assign port_spill[bank]   = init_done && !port_arrival[bank] && !port_drain[bank]
                              && (spare_count[bank] >= 3'd3) && !refill_pending[bank] && !alloc_pop[bank];
    assign port_refill[bank]  = init_done && !port_arrival[bank] && !port_drain[bank] && !port_spill[bank]
                              && (3'(spare_count[bank] + 3'(push_pending[bank])) < 3'd2)
                              && (free_count[bank] != 9'd0) && !refill_pending[bank];

    assign read_allowed[bank] = init_done && !(list_write_valid && (list_write_bank == bank[0]))
                              && (3'(spare_count[bank] + 3'(push_pending[bank])) < 3'(SPARES));

    always_comb begin
      enable       = 1'b1;
      write_enable = 1'b0;
      address      = free_head[bank];
      write_data   = 32'd0;
      if (port_init[bank]) begin
        write_enable = 1'b1;
        address      = init_row;
        write_data   = {23'd0, bank[0], 8'(init_row + 8'd1)};
      end else if (port_arrival[bank]) begin
        write_enable = 1'b1;
        address      = list_write_row;
        write_data   = {5'd0, append_uncovered, list_write_entry};
      end else if (port_drain[bank]) begin
        address      = drain_read_line[7:0];
      end else if (port_spill[bank]) begin
        write_enable = 1'b1;
        address      = spill_row[bank];
        write_data   = {23'd0, bank[0], free_head[bank]};
      end else if (!port_refill[bank]) begin
        enable       = 1'b0;
      end
    end

    rse_ram_list u_ram (
      .clk          (clk),
      .enable       (enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_data),
      .read_data    (entry_data[bank])
    );

    // free list and spare lines
    always_ff @(posedge clk) begin
      if (rst) begin
        free_head[bank]      <= 8'd0;
        free_count[bank]     <= 9'd0;
        spare_read[bank]     <= 2'd0;
        spare_write[bank]    <= 2'd0;
        spare_count[bank]    <= 3'd0;
        push_pending[bank]   <= 1'b0;
        refill_pending[bank] <= 1'b0;
        head_pending[bank]   <= 1'b0;
      end else begin
        push_pending[bank]   <= port_drain[bank] || port_refill[bank];
        refill_pending[bank] <= port_refill[bank];
        head_pending[bank]   <= port_drain[bank];

        if (init_active && (init_row == 8'd255)) begin
          free_head[bank]  <= 8'd0;
          free_count[bank] <= 9'd256;
        end else if (port_spill[bank]) begin
          free_head[bank]  <= spill_row[bank];
          free_count[bank] <= free_count[bank] + 9'd1;
        end else if (port_refill[bank]) begin
          free_count[bank] <= free_count[bank] - 9'd1;
        end
        if (refill_pending[bank]) begin
          free_head[bank] <= entry_data[bank][7:0];
        end

        if (push_pending[bank]) begin
          spare[bank][spare_write[bank]] <= push_row[bank];
          spare_write[bank] <= spare_write[bank] + 2'd1;
        end
        if (alloc_pop[bank] || port_spill[bank]) begin
          spare_read[bank] <= spare_read[bank] + 2'd1;
        end
        spare_count[bank] <= spare_count[bank] + 3'(push_pending[bank]) - 3'(alloc_pop[bank]) - 3'(port_spill[bank]);
      end
      if (port_drain[bank]) begin
        push_row[bank]  <= drain_read_line[7:0];
        head_ring[bank] <= drain_read_ring;
      end else if (port_refill[bank]) begin
        push_row[bank]  <= free_head[bank];
      end
    end
  end

  // initialization
  always_ff @(posedge clk) begin
    if (rst) begin
      init_active <= 1'b1;
      init_row    <= 8'd0;
      init_done   <= 1'b0;
    end else if (init_active) begin
      init_row <= init_row + 8'd1;
      if (init_row == 8'd255) begin
        init_active <= 1'b0;
        init_done   <= 1'b1;
      end
    end
  end

  // list write register
  always_ff @(posedge clk) begin
    if (rst) begin
      list_write_valid <= 1'b0;
    end else begin
      list_write_valid <= store;
    end
    if (store) begin
      list_write_bank  <= store_tail[8];
      list_write_row   <= store_tail[7:0];
      list_write_ring  <= line_ring;
      list_write_entry <= {line_status, line_end, line_empty, line_last, line_first,
                           store_final ? 9'd0 : alloc_line};
    end
  end

  // ring lists
  always_ff @(posedge clk) begin
    if (rst) begin
      enabled     <= '0;
      dropping    <= '0;
      has_tail    <= '0;
      tail_wanted <= '0;
      bank_toggle <= 1'b0;
      for (int ring = 0; ring < 64; ring++) begin
        count[ring] <= 10'd0;
      end
    end else begin
      if (alloc_take) begin
        bank_toggle <= !alloc_bank;
      end

      for (int ring = 0; ring < 64; ring++) begin
        logic line_in;
        logic line_out;
        line_in  = list_write_valid && (list_write_ring == 6'(ring));
        line_out = drain_read_valid && (drain_read_ring == 6'(ring));
        count[ring] <= count[ring] + 10'(line_in) - 10'(line_out);
      end

      if (store) begin
        has_tail[line_ring] <= !store_final;
        tail[line_ring]     <= alloc_line;
      end

      if (enable_alloc) begin
        has_tail[enable_alloc_ring]    <= 1'b1;
        tail_wanted[enable_alloc_ring] <= 1'b0;
        tail[enable_alloc_ring]        <= alloc_line;
        head[enable_alloc_ring]        <= alloc_line;
      end

      if (ring_disable_valid) begin
        enabled[ring_disable_ring]  <= 1'b0;
        dropping[ring_disable_ring] <= 1'b1;
      end
      if (ring_enable_valid) begin
        enabled[ring_enable_ring]  <= 1'b1;
        dropping[ring_enable_ring] <= 1'b0;
        if (!has_tail[ring_enable_ring]) begin
          tail_wanted[ring_enable_ring] <= 1'b1;
        end
      end

      for (int bank = 0; bank < 2; bank++) begin
        if (head_pending[bank]) begin
          head[head_ring[bank]] <= 9'(entry_data[bank]);
        end
      end
    end
  end

  // free line count, tails excluded
  always_ff @(posedge clk) begin
    if (rst) begin
      free_total <= 10'd0;
    end else if (init_active && (init_row == 8'd255)) begin
      free_total <= 10'd512;
    end else begin
      free_total <= free_total + 10'(head_pending[0]) + 10'(head_pending[1]) - 10'(alloc_take);
    end
  end

  // entry being written, for the store's placement
  assign append_valid = list_write_valid;
  assign append_ring  = list_write_ring;
  assign append_last  = list_write_entry[20:15];
  assign append_empty = list_write_entry[21];
  assign append_end   = list_write_entry[22];

  assign select_head   = head[select_ring];
  assign free_lines    = free_total;
  assign ring_enabled  = enabled;
  assign ring_dropping = dropping;

  for (genvar ring = 0; ring < 64; ring++) begin : g_ring
    assign ring_has_lines[ring]          = count[ring] != 10'd0;
    assign ring_lines[10*ring +: 10]     = count[ring];
  end

endmodule
