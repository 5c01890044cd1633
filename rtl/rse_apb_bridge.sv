module rse_apb_bridge (
  // apb side
  input  logic        pclk,
  input  logic        apb_rst,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_in_reset,

  // core side
  input  logic        clk,
  input  logic        rst,
  output logic        request_valid,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_write_data,
  input  logic        answer_valid,
  input  logic [31:0] answer_read_data,
  input  logic        answer_error
);

  logic        request_level;
  logic        hold_write;
  logic [9:0]  hold_address;
  logic [31:0] hold_write_data;
  logic        pending;
  logic        ready_flop;
  logic        core_reset_seen;
  logic        busy_seen;
  logic        answer_seen;

  logic        request_seen;
  logic        core_busy;
  logic        core_answer;
  logic        core_fresh;
  logic [31:0] core_read_data;
  logic        core_error;

  logic        access;
  logic        start;

  // pclk side
  rse_sync u_core_reset_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_in_reset),
    .q     (core_reset_seen)
  );

  rse_sync u_busy_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_busy),
    .q     (busy_seen)
  );

  rse_sync u_answer_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_answer),
    .q     (answer_seen)
  );

  assign access = apb_psel && apb_penable && !ready_flop;
  assign start = access && !apb_rst && !pending && !core_reset_seen && !busy_seen && !answer_seen;

  // a new request starts only when the core side shows neither busy nor answer, because after
  // presetn the core side can still be finishing a request that the bridge has forgotten.
  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      pending <= 1'b0;
      request_level <= 1'b0;
      ready_flop <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      ready_flop <= 1'b0;
      if (!pending) begin
        if (access && core_reset_seen) begin
          ready_flop <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= '0;
        end else if (start) begin
          pending <= 1'b1;
          request_level <= 1'b1;
        end
      end else begin
        if (core_reset_seen) begin
          pending <= 1'b0;
          request_level <= 1'b0;
          ready_flop <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= '0;
        end else if (answer_seen) begin
          pending <= 1'b0;
          request_level <= 1'b0;
          ready_flop <= 1'b1;
          apb_pslverr <= core_error;
          apb_prdata <= core_read_data;
        end
      end
    end
  end

  // request words change only when a request starts, so that a request cut by presetn still
  // carries its own words if the core side takes it.
  always_ff @(posedge pclk) begin
    if (start) begin
      hold_write <= apb_pwrite;
      hold_address <= apb_paddr[11:2];
      hold_write_data <= apb_pwdata;
    end
  end

  // low from the moment presetn asserts
  assign apb_pready = ready_flop && !apb_rst;

  // core side
  rse_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request_level),
    .q     (request_seen)
  );

  // a request still raised when the core leaves reset may have met the reset, so it is answered
  // with an error and not executed.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_busy <= 1'b0;
      core_answer <= 1'b0;
      core_fresh <= 1'b1;
      request_valid <= 1'b0;
    end else begin
      request_valid <= 1'b0;
      if (!core_busy) begin
        if (!request_seen) begin
          core_fresh <= 1'b0;
        end else if (core_fresh) begin
          core_busy <= 1'b1;
          core_answer <= 1'b1;
        end else begin
          core_busy <= 1'b1;
          request_valid <= 1'b1;
        end
      end else if (!core_answer) begin
        if (answer_valid) begin
          core_answer <= 1'b1;
        end
      end else if (!request_seen) begin
        core_busy <= 1'b0;
        core_answer <= 1'b0;
      end
    end
  end

  // answer words, stable while core_answer is high
  always_ff @(posedge clk) begin
    if (!core_busy && request_seen) begin
      request_write <= hold_write;
      request_address <= hold_address;
      request_write_data <= hold_write_data;
      core_read_data <= '0;
      core_error <= 1'b1;
    end
    if (core_busy && !core_answer && answer_valid) begin
      core_read_data <= answer_read_data;
      core_error <= answer_error;
    end
  end

endmodule
