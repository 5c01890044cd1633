module rse_tb_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);
  import rse_tb_pkg::*;

  // an access waits at most this long for pready
  localparam int TIMEOUT_CYCLES = 2000;

  bit busy = 1'b0;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // dropped is set when presetn cuts the access short
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error, output bit dropped);
    int cycles;
    while (busy)
      @(negedge pclk);
    busy = 1'b1;
    rdata = '0;
    error = 1'b0;
    dropped = 1'b0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    cycles = 0;
    while (1) begin
      #0.01;
      if (!presetn) begin
        dropped = 1'b1;
        break;
      end
      if (apb_pready) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      if (cycles == TIMEOUT_CYCLES) begin
        fail($sformatf("APB access to %h got no pready in %0d cycles", address, TIMEOUT_CYCLES));
        dropped = 1'b1;
        break;
      end
      cycles++;
      @(negedge pclk);
    end
    if (!dropped)
      @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    busy = 1'b0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    bit dropped;
    access(1'b1, address, data, unused, error, dropped);
    if (dropped)
      error = 1'b1;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit dropped;
    access(1'b0, address, '0, data, error, dropped);
    if (dropped)
      error = 1'b1;
  endtask

endmodule
