module rse_write_fifo_proof #(
  parameter bit DRAIN_GUARANTEE = 1'b1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         clk_rst_n,
  input  logic         beat_valid,
  input  logic         beat_start,
  input  logic [63:0]  beat_addr,
  input  logic         beat_len,
  input  logic [255:0] beat_data,
  input  logic [4:0]   beat_first,
  input  logic [4:0]   beat_last,
  input  logic         resp_ready,
  input  logic         host_clk,
  input  logic         host_rst,
  input  logic         command_pop,
  input  logic         read_request,
  input  logic         response_push,
  input  logic         response_error,
  input  logic         writer_idle
);

  logic         core_hold;
  logic         beat_ready;
  logic         resp_valid;
  logic         resp_error;
  logic         host_hold;
  logic         command_valid;
  logic [63:0]  command_address;
  logic         command_len;
  logic         read_available;
  logic [255:0] read_data;
  logic [31:0]  read_strobe;
  logic         read_last;
  logic         response_room;
  logic         flush;
  logic         flush_settled;

  rse_write_fifo u_fifo (.*);

  // the drain presents the upper beat of a two-beat write in the cycle after the lower one
  logic second_owed;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_owed <= 1'b0;
    end else if (beat_valid && beat_ready) begin
      second_owed <= beat_start && beat_len;
    end
  end

  always @(*) if (DRAIN_GUARANTEE && second_owed) assume(beat_valid && !beat_start);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) if (!started) assume(rst);
  // clk_rst_n asserts the core reset synchronizer at once, so the core is in reset while it is low
  always @(*) assume(clk_rst_n || rst);

  // no write is half taken once the flush has settled, so the !in_write term of core_flush_complete is redundant
  always @(*) if (started) assert(second_owed == u_fifo.in_write);
  always @(*) if (started && u_fifo.core_settle[1]) assert(!u_fifo.in_write);
  always @(*) if (started && u_fifo.core_settle[0]) assert(beat_ready == u_fifo.in_write);

endmodule

// beat data plays no part in the flush, so the macros are left out
module rse_ram_fifo (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);
  assign read_data = '0;
endmodule
