module rse_frame_buffer (
  input  logic         clk,
  input  logic         rst,

  input  logic         write_valid,
  input  logic         write_bank,
  input  logic [7:0]   write_row,
  input  logic [511:0] write_data,

  input  logic         read_valid,
  input  logic         read_bank,
  input  logic [7:0]   read_row,
  output logic [511:0] read_data
);

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic         write_pending;
    logic         write_bank_q;
    logic [7:0]   write_row_q;
    logic [127:0] write_data_q;
    logic         read_pending;
    logic         read_bank_q;
    logic [127:0] read_data_q;
    logic [127:0] bank_data [2];

    // write register
    always_ff @(posedge clk) begin
      if (rst) begin
        write_pending <= 1'b0;
      end else begin
        write_pending <= write_valid;
      end
      if (write_valid) begin
        write_bank_q <= write_bank;
        write_row_q  <= write_row;
        write_data_q <= write_data[128*slice +: 128];
      end
    end

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      logic bank_write;
      logic bank_read;

      assign bank_write = write_pending && (write_bank_q == bank[0]);
      assign bank_read  = read_valid && (read_bank == bank[0]) && !bank_write;

      rse_ram_line u_ram (
        .clk          (clk),
        .enable       (bank_write || bank_read),
        .write_enable (bank_write),
        .address      (bank_write ? write_row_q : read_row),
        .write_data   (write_data_q),
        .read_data    (bank_data[bank])
      );
    end

    // read register
    always_ff @(posedge clk) begin
      if (rst) begin
        read_pending <= 1'b0;
      end else begin
        read_pending <= read_valid;
      end
      if (read_valid) begin
        read_bank_q <= read_bank;
      end
      if (read_pending) begin
        read_data_q <= read_bank_q ? bank_data[1] : bank_data[0];
      end
    end

    assign read_data[128*slice +: 128] = read_data_q;

    // the drain never reads a bank while the write register holds it
    assert property (@(posedge clk) disable iff (rst) !(read_valid && write_pending && (write_bank_q == read_bank)));
  end

endmodule
