module rse_registers (
  input  logic         clk,
  input  logic         rst,
  input  logic         init_done,

  // requests from the bridge
  input  logic         request_valid,
  input  logic         request_write,
  input  logic [9:0]   request_address,
  input  logic [31:0]  request_write_data,
  output logic         answer_valid,
  output logic [31:0]  answer_read_data,
  output logic         answer_error,

  // ring configuration in the arrival context
  output logic         cfg_valid,
  input  logic         cfg_ready,
  output logic         cfg_write,
  output logic [5:0]   cfg_ring,
  output logic [1:0]   cfg_word,
  output logic [31:0]  cfg_wdata,
  input  logic         cfg_done,
  input  logic [31:0]  cfg_rdata,
  input  logic         cfg_error,

  // status
  input  logic         rate_ack,
  input  logic [9:0]   free_lines,
  input  logic [63:0]  ring_idle,
  input  logic [127:0] ring_cached,
  input  logic [63:0]  ring_in_use,
  input  logic [639:0] ring_lines,

  // events from arrival
  input  logic         event_packet,
  input  logic         event_hec,
  input  logic         event_hopid,
  input  logic         event_disabled,
  input  logic         event_outside,
  input  logic         event_limit,
  input  logic         event_length,
  input  logic         event_truncated,

  // events from store
  input  logic         event_descriptor_discard,
  input  logic         event_host_error,
  input  logic         event_buffer,
  input  logic         event_frame
);

  localparam logic [31:0] ID_VALUE = 32'h4D52_5345;
  localparam int COUNTERS = 12;
  localparam int RING_WORD_STATUS = 3;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    CFG_REQUEST,
    CFG_WAIT,
    FINISH
  } state_t;

  state_t       state;
  logic         held_write;
  logic [7:0]   held_address;
  logic [31:0]  held_write_data;
  logic         held_error;
  logic         held_id;
  logic         held_status;
  logic         held_counter;
  logic         held_ring;
  logic [31:0]  cfg_result;
  logic         cfg_result_error;

  logic [COUNTERS-1:0] events;
  logic [COUNTERS-1:0] counter_clear;
  logic [31:0]         counters [COUNTERS];
  logic [3:0]          counter_index;
  logic [31:0]         global_read_data;

  logic [13:0] ring_record [64];
  logic [13:0] group_record [8];
  logic [13:0] status_record;
  logic [5:0]  held_ring_number;
  logic [1:0]  held_ring_word;

  assign held_ring_number = held_address[7:2];
  assign held_ring_word = held_address[1:0];
  assign counter_index = held_address[3:0];

  // request decode
  always_ff @(posedge clk) begin
    if (request_valid && state == IDLE) begin
      held_write <= request_write;
      held_address <= request_address[7:0];
      held_write_data <= request_write_data;
      held_id <= request_address == 10'h000;
      held_status <= request_address == 10'h001;
      held_counter <= request_address[9:4] == 6'h01 && request_address[3:0] < 4'(COUNTERS);
      held_ring <= request_address[9:8] == 2'b01;
      held_error <= !init_done;
    end
  end

  // access sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      cfg_valid <= 1'b0;
      answer_valid <= 1'b0;
      answer_read_data <= '0;
      answer_error <= 1'b0;
    end else begin
      answer_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (request_valid) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          if (held_error || !(held_id || held_status || held_counter || held_ring)) begin
            state <= IDLE;
            answer_valid <= 1'b1;
            answer_read_data <= '0;
            answer_error <= 1'b1;
          end else if (held_ring && !(held_write && held_ring_word == 2'(RING_WORD_STATUS))) begin
            state <= CFG_REQUEST;
            cfg_valid <= 1'b1;
          end else begin
            state <= IDLE;
            answer_valid <= 1'b1;
            answer_read_data <= held_write ? '0 : global_read_data;
            answer_error <= 1'b0;
          end
        end

        CFG_REQUEST: begin
          if (cfg_ready) begin
            cfg_valid <= 1'b0;
            if (cfg_done) begin
              state <= FINISH;
            end else begin
              state <= CFG_WAIT;
            end
          end
        end

        CFG_WAIT: begin
          if (cfg_done) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          state <= IDLE;
          answer_valid <= 1'b1;
          answer_error <= cfg_result_error;
          if (held_write) begin
            answer_read_data <= '0;
          end else if (held_ring_word == 2'(RING_WORD_STATUS)) begin
            answer_read_data <= {6'b0, status_record[13:4], 11'b0, status_record[3], status_record[2:1], cfg_result[1], status_record[0]};
          end else begin
            answer_read_data <= cfg_result;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign cfg_write = held_write;
  assign cfg_ring = held_ring_number;
  assign cfg_word = held_ring_word;
  assign cfg_wdata = held_write_data;

  // the arrival side may answer in the cycle of the handshake
  always_ff @(posedge clk) begin
    if (cfg_done && (state == CFG_REQUEST || state == CFG_WAIT)) begin
      cfg_result <= cfg_rdata;
      cfg_result_error <= cfg_error;
    end
  end

  // ring status select, two stages
  always_comb begin
    for (int r = 0; r < 64; r++) begin
      ring_record[r] = {ring_lines[10*r +: 10], ring_in_use[r], ring_cached[2*r +: 2], ring_idle[r]};
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      group_record[g] <= ring_record[8*g + int'(held_ring_number[2:0])];
    end
    status_record <= group_record[held_ring_number[5:3]];
  end

  // global read select
  always_comb begin
    global_read_data = '0;
    if (held_id) begin
      global_read_data = ID_VALUE;
    end
    if (held_status) begin
      global_read_data = {6'b0, free_lines, 15'b0, rate_ack};
    end
    if (held_counter) begin
      global_read_data = counters[counter_index];
    end
  end

  // event counters
  assign events = {
    event_frame,
    event_buffer,
    event_host_error,
    event_descriptor_discard,
    event_truncated,
    event_length,
    event_limit,
    event_outside,
    event_disabled,
    event_hopid,
    event_hec,
    event_packet
  };

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      counter_clear[i] = state == DECODE && held_write && held_counter && counter_index == 4'(i);
    end
  end

  // a clear meeting an event leaves a count of one
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (rst) begin
        counters[i] <= '0;
      end else if (counter_clear[i]) begin
        counters[i] <= {31'b0, events[i]};
      end else if (events[i]) begin
        counters[i] <= counters[i] + 32'd1;
      end
    end
  end

endmodule
