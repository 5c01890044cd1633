// rse_axi_writer as of cc60883, before the W skid buffer, the AW spare entry and the B buffer, kept as the reference of axi_writer.sby
module rse_axi_writer_reference (
  input  logic         clk,
  input  logic         rst,

  // write crossing
  input  logic         command_valid,
  output logic         command_pop,
  input  logic [63:0]  command_address,
  input  logic         command_len,
  input  logic         read_available,
  output logic         read_request,
  input  logic [255:0] read_data,
  input  logic [31:0]  read_strobe,
  input  logic         read_last,
  output logic         response_push,
  output logic         response_error,
  input  logic         response_room,
  input  logic         flush,
  input  logic         flush_settled,
  output logic         writer_idle,

  // AXI4 write channels
  output logic [3:0]   axi_awid,
  output logic [63:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready
);

  logic         address_valid;
  logic [63:0]  address;
  logic         address_two;
  logic         address_accept;
  logic [6:0]   beats_owed;
  logic [7:0]   responses_owed;

  logic         fetch;
  logic         blank;
  logic         stage_valid;
  logic         stage_blank;
  logic [1:0]   queue_count;
  logic [255:0] queue_data [2];
  logic [31:0]  queue_strobe [2];
  logic         queue_last [2];
  logic [255:0] incoming_data;
  logic [31:0]  incoming_strobe;
  logic         incoming_last;
  logic         data_valid;
  logic         data_free;
  logic         data_load;
  logic         queue_pop;
  logic         queue_push;
  logic         response_ready;
  logic         response_accept;

  // write address
  assign address_accept = address_valid && axi_awready && !rst;
  assign command_pop = command_valid && !flush && (!address_valid || axi_awready);

  always_ff @(posedge clk) begin
    if (rst) begin
      address_valid <= 1'b0;
    end else if (command_pop) begin
      address_valid <= 1'b1;
    end else if (axi_awready) begin
      address_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (command_pop) begin
      address <= command_address;
      address_two <= command_len;
    end
  end

  assign axi_awid = 4'd0;
  assign axi_awaddr = address;
  assign axi_awlen = {7'd0, address_two};
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'd1;
  assign axi_awcache = 4'b0011;
  assign axi_awprot = 3'b000;
  assign axi_awvalid = address_valid && !rst;

  // Beats are fetched only for writes whose address is committed, so a flush never leaves data
  // sent for an address that will not be issued. When flushing, a beat that the core never
  // pushed goes out with zero strobes; it can only be the second beat of the last write.
  assign fetch = read_available && beats_owed != '0
                 && {1'b0, data_valid} + {1'b0, stage_valid} + queue_count <= 2'd2;
  assign blank = flush_settled && !read_available && beats_owed != '0
                 && {1'b0, data_valid} + {1'b0, stage_valid} + queue_count <= 2'd2;
  assign read_request = fetch;

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_owed <= '0;
      stage_valid <= 1'b0;
      stage_blank <= 1'b0;
    end else begin
      beats_owed <= beats_owed + (command_pop ? {6'd0, command_len} + 7'd1 : 7'd0)
                    - {6'd0, fetch || blank};
      stage_valid <= fetch || blank;
      stage_blank <= blank;
    end
  end

  assign incoming_data = read_data;
  assign incoming_strobe = stage_blank ? 32'd0 : read_strobe;
  assign incoming_last = stage_blank || read_last;

  // write data: output register and two queued beats
  assign data_free = !data_valid || axi_wready;
  assign queue_pop = data_free && queue_count != 2'd0;
  assign data_load = data_free && (queue_count != 2'd0 || stage_valid);
  assign queue_push = stage_valid && !(data_free && queue_count == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
      queue_count <= '0;
    end else begin
      data_valid <= data_load || (data_valid && !axi_wready);
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (data_load) begin
      if (queue_count != 2'd0) begin
        axi_wdata <= queue_data[0];
        axi_wstrb <= queue_strobe[0];
        axi_wlast <= queue_last[0];
      end else begin
        axi_wdata <= incoming_data;
        axi_wstrb <= incoming_strobe;
        axi_wlast <= incoming_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_data[0] <= queue_data[1];
      queue_strobe[0] <= queue_strobe[1];
      queue_last[0] <= queue_last[1];
    end
    if (queue_push) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop)) begin
        queue_data[0] <= incoming_data;
        queue_strobe[0] <= incoming_strobe;
        queue_last[0] <= incoming_last;
      end else begin
        queue_data[1] <= incoming_data;
        queue_strobe[1] <= incoming_strobe;
        queue_last[1] <= incoming_last;
      end
    end
  end

  assign axi_wvalid = data_valid && !rst;

  // write response
  // A flush takes every response still owed and passes none on.
  assign response_accept = axi_bvalid && response_ready && !rst;
  assign response_push = response_accept && !flush;
  assign response_error = axi_bresp != 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_ready <= 1'b0;
      responses_owed <= '0;
    end else begin
      response_ready <= flush || response_room;
      responses_owed <= responses_owed + {7'd0, address_accept} - {7'd0, response_accept};
    end
  end

  assign axi_bready = response_ready && !rst;

  assign writer_idle = !address_valid && beats_owed == '0 && !stage_valid && queue_count == '0
                       && !data_valid && responses_owed == '0;

endmodule
