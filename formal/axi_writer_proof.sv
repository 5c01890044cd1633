module rse_axi_writer_proof #(
  parameter bit ROOM = 1'b1,
  parameter bit FLUSH_EMPTIES = 1'b1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         push,
  input  logic [63:0]  push_address,
  input  logic         push_len,
  input  logic         read_available,
  input  logic [255:0] read_data,
  input  logic [31:0]  read_strobe,
  input  logic         read_last,
  input  logic         response_room,
  input  logic         flush,
  input  logic         flush_settled,
  input  logic         axi_awready,
  input  logic         axi_wready,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid
);

  localparam int DEPTH = 4;

  // one command queue, read by each writer through its own pointer
  // The FIFO shows no command during a flush and is empty after it, so the queue is emptied
  // while rst or flush is high.
  logic [63:0] queue_address [DEPTH];
  logic        queue_len [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  old_pointer;
  logic [2:0]  new_pointer;
  logic        old_valid;
  logic        new_valid;
  logic        old_pop;
  logic        new_pop;
  logic        queue_take;

  assign queue_take = push && 3'(write_pointer - old_pointer) < DEPTH && 3'(write_pointer - new_pointer) < DEPTH;
  assign old_valid = write_pointer != old_pointer && !flush;
  assign new_valid = write_pointer != new_pointer && !flush;

  always_ff @(posedge clk) begin
    if (rst || FLUSH_EMPTIES && flush) begin
      old_pointer <= write_pointer;
      new_pointer <= write_pointer;
    end else begin
      if (queue_take) begin
        queue_address[write_pointer[1:0]] <= push_address;
        queue_len[write_pointer[1:0]] <= push_len;
        write_pointer <= write_pointer + 3'd1;
      end
      if (old_pop) begin
        old_pointer <= old_pointer + 3'd1;
      end
      if (new_pop) begin
        new_pointer <= new_pointer + 3'd1;
      end
    end
  end

  // the writer before and after
  logic [3:0]   old_awid, new_awid;
  logic [63:0]  old_awaddr, new_awaddr;
  logic [7:0]   old_awlen, new_awlen;
  logic [2:0]   old_awsize, new_awsize;
  logic [1:0]   old_awburst, new_awburst;
  logic [3:0]   old_awcache, new_awcache;
  logic [2:0]   old_awprot, new_awprot;
  logic         old_awvalid, new_awvalid;
  logic [255:0] old_wdata, new_wdata;
  logic [31:0]  old_wstrb, new_wstrb;
  logic         old_wlast, new_wlast;
  logic         old_wvalid, new_wvalid;
  logic         old_bready, new_bready;
  logic         old_request, new_request;
  logic         old_push, new_push;
  logic         old_error, new_error;
  logic         old_idle, new_idle;

  rse_axi_writer_reference u_old (
    .clk, .rst, .command_valid(old_valid), .command_pop(old_pop),
    .command_address(queue_address[old_pointer[1:0]]), .command_len(queue_len[old_pointer[1:0]]),
    .read_available, .read_request(old_request), .read_data, .read_strobe, .read_last,
    .response_push(old_push), .response_error(old_error), .response_room, .flush, .flush_settled,
    .writer_idle(old_idle), .axi_awid(old_awid), .axi_awaddr(old_awaddr), .axi_awlen(old_awlen),
    .axi_awsize(old_awsize), .axi_awburst(old_awburst), .axi_awcache(old_awcache), .axi_awprot(old_awprot),
    .axi_awvalid(old_awvalid), .axi_awready, .axi_wdata(old_wdata), .axi_wstrb(old_wstrb),
    .axi_wlast(old_wlast), .axi_wvalid(old_wvalid), .axi_wready, .axi_bresp, .axi_bvalid,
    .axi_bready(old_bready)
  );

  rse_axi_writer u_new (
    .clk, .rst, .command_valid(new_valid), .command_pop(new_pop),
    .command_address(queue_address[new_pointer[1:0]]), .command_len(queue_len[new_pointer[1:0]]),
    .read_available, .read_request(new_request), .read_data, .read_strobe, .read_last,
    .response_push(new_push), .response_error(new_error), .response_room, .flush, .flush_settled,
    .writer_idle(new_idle), .axi_awid(new_awid), .axi_awaddr(new_awaddr), .axi_awlen(new_awlen),
    .axi_awsize(new_awsize), .axi_awburst(new_awburst), .axi_awcache(new_awcache), .axi_awprot(new_awprot),
    .axi_awvalid(new_awvalid), .axi_awready, .axi_wdata(new_wdata), .axi_wstrb(new_wstrb),
    .axi_wlast(new_wlast), .axi_wvalid(new_wvalid), .axi_wready, .axi_bresp, .axi_bvalid,
    .axi_bready(new_bready)
  );

  // responses taken by the new writer and not yet pushed, oldest first
  logic [1:0] held;
  logic       held_bad [2];
  logic       taken;
  logic       old_push_late;
  logic       old_error_late;

  assign taken = axi_bvalid && new_bready;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      held <= '0;
    end else begin
      held <= held + {1'b0, taken} - {1'b0, new_push};
      if (new_push) begin
        held_bad[0] <= held_bad[1];
      end
      if (taken) begin
        held_bad[1'(held - {1'b0, new_push})] <= axi_bresp != 2'b00;
      end
    end
  end

  always_ff @(posedge clk) begin
    old_push_late <= old_push;
    old_error_late <= old_error;
  end

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) if (!started) assume(rst);
  always @(*) if (ROOM) assume(response_room);

  // AW and W cycle for cycle
  always @(*) if (started) assert(new_awvalid == old_awvalid);
  always @(*) if (started && old_awvalid) assert({new_awid, new_awaddr, new_awlen, new_awsize, new_awburst, new_awcache,
                                                  new_awprot} == {old_awid, old_awaddr, old_awlen, old_awsize,
                                                  old_awburst, old_awcache, old_awprot});
  always @(*) if (started) assert(new_wvalid == old_wvalid);
  always @(*) if (started && old_wvalid) assert({new_wdata, new_wstrb, new_wlast} == {old_wdata, old_wstrb, old_wlast});
  always @(*) if (started) assert(new_request == old_request);

  // B responses pushed in order, with room, in the first cycle that has room and no flush or reset
  always @(*) if (started) assert(held <= 2'd2);
  always @(*) if (started) assert(new_push == (held != 2'd0 && response_room && !flush && !rst));
  always @(*) if (started && new_push) assert(new_error == held_bad[0]);

  // with room throughout, axi_bready and writer_idle as before and each push one cycle later
  always @(*) if (started && ROOM) assert(new_bready == old_bready);
  always @(*) if (started && ROOM) assert(new_idle == old_idle);
  always @(*) if (started && ROOM) assert(new_push == (old_push_late && !flush && !rst));
  always @(*) if (started && ROOM && new_push) assert(new_error == old_error_late);

endmodule
