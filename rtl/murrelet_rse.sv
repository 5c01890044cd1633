module murrelet_rse #(
  parameter int OPEN_LINES = 2
) (
  // transport link
  input  logic         tl_valid,
  output logic         tl_ready,
  input  logic [127:0] tl_data,
  input  logic         tl_last,

  // descriptor fill
  input  logic         dl_valid,
  output logic         dl_ready,
  input  logic [127:0] dl_data,

  // completions
  output logic         cl_valid,
  input  logic         cl_ready,
  output logic [63:0]  cl_data,

  // rate
  input  logic         rate_sel,
  output logic         rate_ack,

  // AXI4 write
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
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // clocks and resets
  input  logic         clk_g4,
  input  logic         clk_g3,
  input  logic         clk_host,
  input  logic         pclk,
  input  logic         scan_clk,
  input  logic         clk_rst_n,
  input  logic         core_rst_n,
  input  logic         host_rst_n,
  input  logic         presetn,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         clk_core;
  logic         clk_host_muxed;
  logic         pclk_muxed;
  logic         rst;
  logic         host_rst;
  logic         apb_rst;
  logic         port_rst;
  logic         host_port_rst;
  logic         apb_port_rst;
  logic         core_hold;
  logic         host_hold;

  // arrival and store
  logic         arrival_tl_ready;
  logic         arrival_init_done;
  logic         store_init_done;
  logic         store_dl_ready;
  logic         store_cl_valid;
  logic         cfg_valid;
  logic         cfg_ready;
  logic         cfg_write;
  logic [5:0]   cfg_ring;
  logic [1:0]   cfg_word;
  logic [31:0]  cfg_wdata;
  logic         cfg_done;
  logic [31:0]  cfg_rdata;
  logic         cfg_error;
  logic [9:0]   free_lines;
  logic [639:0] ring_lines;
  logic [639:0] ring_uncovered;
  logic [63:0]  ring_idle;
  logic [63:0]  ring_in_use;
  logic [127:0] ring_cached;
  logic         fill_write;
  logic [5:0]   fill_ring;
  logic         event_packet;
  logic         event_hec;
  logic         event_hopid;
  logic         event_disabled;
  logic         event_outside;
  logic         event_limit;
  logic         event_length;
  logic         event_truncated;
  logic         event_descriptor_discard;
  logic         event_buffer;
  logic         event_frame;
  logic         event_host_error;
  logic         line_valid;
  logic         line_ready;
  logic [5:0]   line_ring;
  logic [511:0] line_data;
  logic [5:0]   line_first;
  logic [5:0]   line_last;
  logic         line_empty;
  logic         line_end;
  logic [2:0]   line_status;
  logic         ring_enable_valid;
  logic [5:0]   ring_enable_ring;
  logic         ring_disable_valid;
  logic [5:0]   ring_disable_ring;

  // write crossing
  logic         beat_valid;
  logic         beat_ready;
  logic         beat_start;
  logic [63:0]  beat_addr;
  logic         beat_len;
  logic [255:0] beat_data;
  logic [4:0]   beat_first;
  logic [4:0]   beat_last;
  logic         resp_valid;
  logic         resp_ready;
  logic         resp_error;
  logic         command_valid;
  logic         command_pop;
  logic [63:0]  command_address;
  logic         command_len;
  logic         read_available;
  logic         read_request;
  logic [255:0] read_data;
  logic [31:0]  read_strobe;
  logic         read_last;
  logic         response_push;
  logic         response_error;
  logic         response_room;
  logic         flush;
  logic         flush_settled;
  logic         writer_idle;
  logic         writer_awvalid;
  logic         writer_wvalid;
  logic         writer_bready;

  // registers
  logic         request_valid;
  logic         request_write;
  logic [9:0]   request_address;
  logic [31:0]  request_write_data;
  logic         answer_valid;
  logic [31:0]  answer_read_data;
  logic         answer_error;
  logic         bridge_pready;

  // clocks
  rse_clock_mux u_clock_mux (
    .clk_g4         (clk_g4),
    .clk_g3         (clk_g3),
    .clk_host       (clk_host),
    .pclk           (pclk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk_rst_n      (clk_rst_n),
    .rate_sel       (rate_sel),
    .clk_core       (clk_core),
    .clk_host_muxed (clk_host_muxed),
    .pclk_muxed     (pclk_muxed),
    .rate_ack       (rate_ack)
  );

  // resets
  // The core and host resets are held past their inputs until the write crossing has been
  // flushed from the other side.
  rse_reset_sync #(.STAGES(3)) u_core_reset_sync (
    .clk   (clk_core),
    .rst_n (clk_rst_n & core_rst_n),
    .hold  (core_hold),
    .rst   (rst),
    .port_rst (port_rst)
  );

  rse_reset_sync #(.STAGES(3)) u_host_reset_sync (
    .clk   (clk_host_muxed),
    .rst_n (host_rst_n),
    .hold  (host_hold),
    .rst   (host_rst),
    .port_rst (host_port_rst)
  );

  rse_reset_sync #(.STAGES(3)) u_apb_reset_sync (
    .clk   (pclk_muxed),
    .rst_n (presetn),
    .hold  (1'b0),
    .rst   (apb_rst),
    .port_rst (apb_port_rst)
  );

  // arrival
  rse_arrival #(.OPEN_LINES(OPEN_LINES)) u_arrival (
    .clk                (clk_core),
    .rst                (rst),
    .tl_valid           (tl_valid),
    .tl_ready           (arrival_tl_ready),
    .tl_data            (tl_data),
    .tl_last            (tl_last),
    .init_done          (arrival_init_done),
    .store_init_done    (store_init_done),
    .cfg_valid          (cfg_valid),
    .cfg_ready          (cfg_ready),
    .cfg_write          (cfg_write),
    .cfg_ring           (cfg_ring),
    .cfg_word           (cfg_word),
    .cfg_wdata          (cfg_wdata),
    .cfg_done           (cfg_done),
    .cfg_rdata          (cfg_rdata),
    .cfg_error          (cfg_error),
    .free_lines         (free_lines),
    .ring_uncovered     (ring_uncovered),
    .ring_idle          (ring_idle),
    .ring_cached        (ring_cached),
    .fill_write         (fill_write),
    .fill_ring          (fill_ring),
    .event_packet       (event_packet),
    .event_hec          (event_hec),
    .event_hopid        (event_hopid),
    .event_disabled     (event_disabled),
    .event_outside      (event_outside),
    .event_limit        (event_limit),
    .event_length       (event_length),
    .event_truncated    (event_truncated),
    .line_valid         (line_valid),
    .line_ready         (line_ready),
    .line_ring          (line_ring),
    .line_data          (line_data),
    .line_first         (line_first),
    .line_last          (line_last),
    .line_empty         (line_empty),
    .line_end           (line_end),
    .line_status        (line_status),
    .ring_enable_valid  (ring_enable_valid),
    .ring_enable_ring   (ring_enable_ring),
    .ring_disable_valid (ring_disable_valid),
    .ring_disable_ring  (ring_disable_ring)
  );

  // store
  rse_store u_store (
    .clk                      (clk_core),
    .rst                      (rst),
    .line_valid               (line_valid),
    .line_ready               (line_ready),
    .line_ring                (line_ring),
    .line_data                (line_data),
    .line_first               (line_first),
    .line_last                (line_last),
    .line_empty               (line_empty),
    .line_end                 (line_end),
    .line_status              (line_status),
    .ring_enable_valid        (ring_enable_valid),
    .ring_enable_ring         (ring_enable_ring),
    .ring_disable_valid       (ring_disable_valid),
    .ring_disable_ring        (ring_disable_ring),
    .init_done                (store_init_done),
    .free_lines               (free_lines),
    .ring_lines               (ring_lines),
    .ring_uncovered           (ring_uncovered),
    .ring_idle                (ring_idle),
    .ring_in_use              (ring_in_use),
    .ring_cached              (ring_cached),
    .fill_write               (fill_write),
    .fill_ring                (fill_ring),
    .dl_valid                 (dl_valid),
    .dl_ready                 (store_dl_ready),
    .dl_data                  (dl_data),
    .cl_valid                 (store_cl_valid),
    .cl_ready                 (cl_ready),
    .cl_data                  (cl_data),
    .event_descriptor_discard (event_descriptor_discard),
    .event_buffer             (event_buffer),
    .event_frame              (event_frame),
    .event_host_error         (event_host_error),
    .beat_valid               (beat_valid),
    .beat_ready               (beat_ready),
    .beat_start               (beat_start),
    .beat_addr                (beat_addr),
    .beat_len                 (beat_len),
    .beat_data                (beat_data),
    .beat_first               (beat_first),
    .beat_last                (beat_last),
    .resp_valid               (resp_valid),
    .resp_ready               (resp_ready),
    .resp_error               (resp_error)
  );

  // write crossing and AXI master
  rse_write_fifo u_write_fifo (
    .clk             (clk_core),
    .rst             (rst),
    .clk_rst_n       (clk_rst_n),
    .core_hold       (core_hold),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_start      (beat_start),
    .beat_addr       (beat_addr),
    .beat_len        (beat_len),
    .beat_data       (beat_data),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .resp_valid      (resp_valid),
    .resp_ready      (resp_ready),
    .resp_error      (resp_error),
    .host_clk        (clk_host_muxed),
    .host_rst        (host_rst),
    .host_hold       (host_hold),
    .command_valid   (command_valid),
    .command_pop     (command_pop),
    .command_address (command_address),
    .command_len     (command_len),
    .read_available  (read_available),
    .read_request    (read_request),
    .read_data       (read_data),
    .read_strobe     (read_strobe),
    .read_last       (read_last),
    .response_push   (response_push),
    .response_error  (response_error),
    .response_room   (response_room),
    .flush           (flush),
    .flush_settled   (flush_settled),
    .writer_idle     (writer_idle)
  );

  rse_axi_writer u_axi_writer (
    .clk             (clk_host_muxed),
    .rst             (host_rst),
    .command_valid   (command_valid),
    .command_pop     (command_pop),
    .command_address (command_address),
    .command_len     (command_len),
    .read_available  (read_available),
    .read_request    (read_request),
    .read_data       (read_data),
    .read_strobe     (read_strobe),
    .read_last       (read_last),
    .response_push   (response_push),
    .response_error  (response_error),
    .response_room   (response_room),
    .flush           (flush),
    .flush_settled   (flush_settled),
    .writer_idle     (writer_idle),
    .axi_awid        (axi_awid),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_awcache     (axi_awcache),
    .axi_awprot      (axi_awprot),
    .axi_awvalid     (writer_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_wvalid      (writer_wvalid),
    .axi_wready      (axi_wready),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (writer_bready)
  );

  // registers
  rse_apb_bridge u_apb_bridge (
    .pclk               (pclk_muxed),
    .apb_rst            (apb_rst),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (bridge_pready),
    .apb_pslverr        (apb_pslverr),
    .core_in_reset      (rst),
    .clk                (clk_core),
    .rst                (rst),
    .request_valid      (request_valid),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .answer_valid       (answer_valid),
    .answer_read_data   (answer_read_data),
    .answer_error       (answer_error)
  );

  rse_registers u_registers (
    .clk                      (clk_core),
    .rst                      (rst),
    .init_done                (arrival_init_done & store_init_done),
    .request_valid            (request_valid),
    .request_write            (request_write),
    .request_address          (request_address),
    .request_write_data       (request_write_data),
    .answer_valid             (answer_valid),
    .answer_read_data         (answer_read_data),
    .answer_error             (answer_error),
    .cfg_valid                (cfg_valid),
    .cfg_ready                (cfg_ready),
    .cfg_write                (cfg_write),
    .cfg_ring                 (cfg_ring),
    .cfg_word                 (cfg_word),
    .cfg_wdata                (cfg_wdata),
    .cfg_done                 (cfg_done),
    .cfg_rdata                (cfg_rdata),
    .cfg_error                (cfg_error),
    .rate_ack                 (rate_ack),
    .free_lines               (free_lines),
    .ring_idle                (ring_idle),
    .ring_cached              (ring_cached),
    .ring_in_use              (ring_in_use),
    .ring_lines               (ring_lines),
    .event_packet             (event_packet),
    .event_hec                (event_hec),
    .event_hopid              (event_hopid),
    .event_disabled           (event_disabled),
    .event_outside            (event_outside),
    .event_limit              (event_limit),
    .event_length             (event_length),
    .event_truncated          (event_truncated),
    .event_descriptor_discard (event_descriptor_discard),
    .event_host_error         (event_host_error),
    .event_buffer             (event_buffer),
    .event_frame              (event_frame)
  );

  // Ready and valid outputs fall with the reset synchronizer's asynchronous assertion, ahead of
  // the first clock edge of the reset. They take the synchronizer's port copy of the release,
  // which has no other load.
  assign tl_ready = arrival_tl_ready & !port_rst;
  assign dl_ready = store_dl_ready & !port_rst;
  assign cl_valid = store_cl_valid & !port_rst;
  assign axi_awvalid = writer_awvalid & !host_port_rst;
  assign axi_wvalid = writer_wvalid & !host_port_rst;
  assign axi_bready = writer_bready & !host_port_rst;
  assign apb_pready = bridge_pready & !apb_port_rst;

  // scan chains are stitched in layout
  assign scan_out = 8'd0;

endmodule
