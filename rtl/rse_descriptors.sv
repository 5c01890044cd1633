module rse_descriptors (
  input  logic         clk,
  input  logic         rst,
  input  logic         init_done,

  input  logic         dl_valid,
  output logic         dl_ready,
  input  logic [127:0] dl_data,

  input  logic [63:0]  ring_enabled,
  input  logic         ring_enable_valid,
  input  logic [5:0]   ring_enable_ring,

  input  logic         take_valid,
  input  logic [5:0]   take_ring,
  input  logic [63:0]  take_select,
  input  logic         take_wait,
  output logic         fill_busy,
  output logic [127:0] descriptor_data,

  output logic [127:0] ring_cached,
  output logic [63:0]  ring_cached_next,
  output logic [63:0]  ring_oldest,
  output logic [1279:0] slot_size,
  output logic         fill_write,
  output logic [6:0]   fill_index,
  output logic [5:0]   fill_ring_copy,
  output logic [9:0]   fill_size,
  output logic         event_descriptor_discard
);

  logic [1:0]   cached [64];
  logic [63:0]  oldest;

  logic         fill_valid;
  logic [127:0] fill_data;
  logic [5:0]   fill_ring;
  logic         fill_accept;
  logic         fill_slot;
  logic         transfer;

  assign transfer    = dl_valid && dl_ready;
  assign fill_ring   = fill_data[101:96];
  assign fill_accept = fill_valid && ring_enabled[fill_ring] && (cached[fill_ring] != 2'd2);
  assign fill_slot   = oldest[fill_ring] ^ (cached[fill_ring] == 2'd1);
  assign fill_busy   = fill_valid;

  // fill register
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid               <= 1'b0;
      dl_ready                 <= 1'b0;
      event_descriptor_discard <= 1'b0;
    end else begin
      fill_valid               <= transfer;
      event_descriptor_discard <= fill_valid && !fill_accept;
      // a drain read that lost to a fill gets the next free cycle
      dl_ready                 <= init_done && !take_wait;
    end
    if (transfer) begin
      fill_data <= dl_data;
    end
  end

  // The limit hold in the arrival unit takes the fill's ring from a copy of its own, so the far
  // load stays off the ring flops that address the slot state and the line lists. The copy loads
  // in every cycle, which keeps it apart from fill_data in synthesis; it equals fill_ring in the
  // cycle after a transfer, the only cycle in which fill_write can be high.
  always_ff @(posedge clk) begin
    fill_ring_copy <= dl_data[101:96];
  end

  // out of reset, the copy equals the fill register's ring whenever a fill is held
  assert property (@(posedge clk) disable iff (rst) !fill_valid || fill_ring_copy == fill_ring);

  // slot state
  always_ff @(posedge clk) begin
    if (rst) begin
      oldest <= '0;
      for (int ring = 0; ring < 64; ring++) begin
        cached[ring] <= 2'd0;
      end
    end else begin
      for (int ring = 0; ring < 64; ring++) begin
        logic filled;
        logic taken;
        filled = fill_accept && (fill_ring == 6'(ring));
        taken  = take_valid && take_select[ring];
        if (ring_enable_valid && (ring_enable_ring == 6'(ring))) begin
          cached[ring] <= 2'd0;
          oldest[ring] <= 1'b0;
        end else begin
          cached[ring] <= cached[ring] + 2'(filled) - 2'(taken);
          if (taken) begin
            oldest[ring] <= !oldest[ring];
          end
        end
      end
    end
  end

  // cache macros, address ring*2+slot
  logic [6:0] address;

  assign address = fill_valid ? {fill_ring, fill_slot} : {take_ring, |(oldest & take_select)};

  for (genvar half = 0; half < 2; half++) begin : g_half
    rse_ram_descriptor u_ram (
      .clk          (clk),
      .enable       (fill_accept || take_valid),
      .write_enable (fill_accept),
      .address      (address),
      .write_data   (fill_data[64*half +: 64]),
      .read_data    (descriptor_data[64*half +: 64])
    );
  end

  for (genvar ring = 0; ring < 64; ring++) begin : g_ring
    assign ring_cached[2*ring +: 2] = cached[ring];
    // a take in this cycle is left out, since the drain never checks that ring in the next cycle
    assign ring_cached_next[ring] = !(ring_enable_valid && (ring_enable_ring == 6'(ring)))
                                 && ((cached[ring] != 2'd0) || (fill_accept && (fill_ring == 6'(ring))));
  end

  // buffer sizes in flops for the store's placement, which cannot wait for a macro read
  logic [9:0] size [128];

  always_ff @(posedge clk) begin
    if (fill_accept) begin
      size[{fill_ring, fill_slot}] <= fill_data[73:64];
    end
  end

  for (genvar slot = 0; slot < 128; slot++) begin : g_size
    assign slot_size[10*slot +: 10] = size[slot];
  end

  assign ring_oldest = oldest;
  assign fill_write  = fill_accept;
  assign fill_index  = {fill_ring, fill_slot};
  assign fill_size   = fill_data[73:64];

endmodule
