module rse_axi_writer (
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
  logic         address_free;
  logic         address_next;
  logic         address_load;
  logic         address_loaded;
  logic         address_taken;
  logic         spare_valid;
  logic [63:0]  spare_address;
  logic         spare_two;
  logic [6:0]   beats_owed;
  logic [6:0]   beats_due;
  logic [7:0]   responses_owed;
  logic [7:0]   responses_due;

  logic         fetch;
  logic         blank;
  logic         stage_valid;
  logic         stage_blank;
  logic [1:0]   skid_count;
  logic         skid_read;
  logic         skid_write;
  logic [255:0] skid_data [2];
  logic [31:0]  skid_strobe [2];
  logic         skid_last [2];
  logic [255:0] incoming_data;
  logic [31:0]  incoming_strobe;
  logic         incoming_last;
  logic         data_valid;
  logic         data_load;
  logic         next_available;
  logic [1:0]   count_taken;
  logic [1:0]   count_held;
  logic         read_taken;
  logic         write_taken;
  logic         write_held;
  logic         load_stalled;
  logic         valid_stalled;
  logic [1:0]   count_stalled;
  logic         read_stalled;
  logic         write_stalled;
  logic         response_ready;
  logic         response_taken;
  logic [1:0]   response_count;
  logic [1:0]   count_kept;
  logic [1:0]   count_added;
  logic         response_read;
  logic         response_write;
  logic         write_added;
  logic         response_bad [2];

  // write address: output register and one spare entry
  // A command is popped whenever the spare is empty and waits there while the output register
  // is held, so command_pop does not depend on axi_awready. The output register loads whenever
  // it is free, from the spare if that holds a command, and a flush drops the spare's command,
  // which the FIFO's flush discards as well.
  assign command_pop = command_valid && !flush && !spare_valid;
  assign address_next = (spare_valid || command_pop) && !flush;
  assign address_free = !address_valid || axi_awready;
  assign address_load = address_free && address_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      address_valid <= 1'b0;
      spare_valid <= 1'b0;
      address_loaded <= 1'b0;
      address_taken <= 1'b0;
    end else begin
      address_valid <= !address_free || address_next;
      spare_valid <= !address_free && address_next;
      address_loaded <= address_load;
      address_taken <= address_valid && axi_awready;
    end
  end

  always_ff @(posedge clk) begin
    if (address_free) begin
      address <= spare_valid ? spare_address : command_address;
      address_two <= spare_valid ? spare_two : command_len;
    end
  end

  always_ff @(posedge clk) begin
    if (command_pop) begin
      spare_address <= command_address;
      spare_two <= command_len;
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
  // The beats of an address are added to the count in the cycle after it is loaded, to keep
  // axi_awready out of the adder, and beats_due includes them.
  assign beats_due = beats_owed + {5'd0, address_loaded && address_two, address_loaded && !address_two};
  assign fetch = read_available && beats_due != '0
                 && {1'b0, data_valid} + {1'b0, stage_valid} + skid_count <= 2'd2;
  assign blank = flush_settled && !read_available && beats_due != '0
                 && {1'b0, data_valid} + {1'b0, stage_valid} + skid_count <= 2'd2;
  assign read_request = fetch;

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_owed <= '0;
      stage_valid <= 1'b0;
      stage_blank <= 1'b0;
    end else begin
      beats_owed <= beats_due - {6'd0, fetch || blank};
      stage_valid <= fetch || blank;
      stage_blank <= blank;
    end
  end

  assign incoming_data = read_data;
  assign incoming_strobe = stage_blank ? 32'd0 : read_strobe;
  assign incoming_last = stage_blank || read_last;

  // write data: output register and a two-entry skid
  // axi_wready only selects between next states computed from flops, to keep the port's load small.
  // The output register therefore loads whenever axi_wready is high, also with no beat to load
  // (data_valid then falls), and every fetched beat is written into the free skid entry, where it
  // counts only if the output register did not take it.
  assign next_available = skid_count != 2'd0 || stage_valid;
  assign count_held = skid_count + {1'b0, stage_valid};
  assign count_taken = skid_count == 2'd0 ? 2'd0 : count_held - 2'd1;
  assign read_taken = skid_read ^ (skid_count != 2'd0);
  assign write_held = skid_write ^ stage_valid;
  assign write_taken = skid_write ^ (stage_valid && skid_count != 2'd0);

  assign load_stalled = !data_valid && next_available;
  assign valid_stalled = data_valid || next_available;
  assign count_stalled = data_valid ? count_held : count_taken;
  assign read_stalled = data_valid ? skid_read : read_taken;
  assign write_stalled = data_valid ? write_held : write_taken;

  assign data_load = axi_wready || load_stalled;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
      skid_count <= '0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      data_valid <= axi_wready ? next_available : valid_stalled;
      skid_count <= axi_wready ? count_taken : count_stalled;
      skid_read <= axi_wready ? read_taken : read_stalled;
      skid_write <= axi_wready ? write_taken : write_stalled;
    end
  end

  always_ff @(posedge clk) begin
    if (data_load) begin
      if (skid_count != 2'd0 && skid_read) begin
        axi_wdata <= skid_data[1];
        axi_wstrb <= skid_strobe[1];
        axi_wlast <= skid_last[1];
      end else if (skid_count != 2'd0) begin
        axi_wdata <= skid_data[0];
        axi_wstrb <= skid_strobe[0];
        axi_wlast <= skid_last[0];
      end else begin
        axi_wdata <= incoming_data;
        axi_wstrb <= incoming_strobe;
        axi_wlast <= incoming_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid && !skid_write) begin
      skid_data[0] <= incoming_data;
      skid_strobe[0] <= incoming_strobe;
      skid_last[0] <= incoming_last;
    end
    if (stage_valid && skid_write) begin
      skid_data[1] <= incoming_data;
      skid_strobe[1] <= incoming_strobe;
      skid_last[1] <= incoming_last;
    end
  end

  assign axi_wvalid = data_valid && !rst;

  // write response: two-entry buffer in front of the FIFO
  // Responses are pushed one cycle after they are taken at the earliest, and only while the
  // FIFO has room, so axi_bvalid only selects between next states computed from flops. A
  // response waits only in a cycle without room, after which axi_bready is low, so two entries
  // are enough and the entry at response_write is free whenever axi_bready is high.
  // A flush takes every response still owed, including those in the buffer, and passes none on.
  assign response_push = response_count != 2'd0 && response_room && !flush && !rst;
  assign response_error = response_bad[response_read];
  assign count_kept = flush ? 2'd0 : response_count - {1'b0, response_push};
  assign count_added = response_ready && !flush ? response_count + 2'd1 - {1'b0, response_push} : count_kept;
  assign write_added = response_write ^ (response_ready && !flush);

  // taken addresses and responses reach the count a cycle late, and responses_due includes them
  assign responses_due = responses_owed + {7'd0, address_taken} - {7'd0, response_taken};

  always_ff @(posedge clk) begin
    if (rst) begin
      response_ready <= 1'b0;
      response_taken <= 1'b0;
      response_count <= '0;
      response_read <= 1'b0;
      response_write <= 1'b0;
      responses_owed <= '0;
    end else begin
      response_ready <= flush || response_room;
      response_taken <= axi_bvalid && response_ready;
      response_count <= axi_bvalid ? count_added : count_kept;
      response_read <= flush ? response_write : response_read ^ response_push;
      response_write <= axi_bvalid ? write_added : response_write;
      responses_owed <= responses_due;
    end
  end

  always_ff @(posedge clk) begin
    if (response_ready) begin
      response_bad[response_write] <= axi_bresp != 2'b00;
    end
  end

  assign axi_bready = response_ready && !rst;

  assign writer_idle = !address_valid && beats_due == '0 && !stage_valid && skid_count == '0
                       && !data_valid && responses_due == '0;

endmodule
