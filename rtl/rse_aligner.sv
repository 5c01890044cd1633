module rse_aligner (
  input  logic         clk,
  input  logic         rst,

  input  logic         a4_valid,
  input  logic [5:0]   a4_ring,
  input  logic [127:0] a4_data,
  input  logic         a4_first,
  input  logic [5:0]   a4_offset,
  input  logic [4:0]   a4_count,
  input  logic         a4_close,
  input  logic [2:0]   a4_close_status,
  input  logic         a4_disable,
  input  logic         a4_end,
  input  logic [2:0]   a4_end_status,

  output logic [5:0]   a5_ring,

  output logic         a6_valid,
  output logic [5:0]   a6_ring,
  output logic [127:0] a6_data,
  output logic [63:0]  a6_enable_a,
  output logic [63:0]  a6_enable_b,
  output logic [5:0]   a6_offset,
  output logic         a6_has_a,
  output logic         a6_full_a,
  output logic         a6_has_b,
  output logic [5:0]   a6_last_a,
  output logic [5:0]   a6_last_b,
  output logic         a6_close,
  output logic [2:0]   a6_close_status,
  output logic         a6_disable,
  output logic         a6_end,
  output logic [2:0]   a6_end_status
);

  // A4: rotate so that payload byte j sits on lane (offset + j) mod 16
  logic [3:0]   rotation;
  logic [127:0] rotated;

  // the first beat carries its payload from lane 4
  assign rotation = a4_first ? a4_offset[3:0] - 4'd4 : a4_offset[3:0];

  logic [127:0] stage [5];

  assign stage[0] = a4_data;

  for (genvar s = 0; s < 4; s++) begin : gen_rotate
    localparam int SHIFT = 8 << s;
    assign stage[s+1] = rotation[s] ? {stage[s][127-SHIFT:0], stage[s][127:128-SHIFT]} : stage[s];
  end

  assign rotated = stage[4];

  logic         a5_valid;
  logic [127:0] a5_data;
  logic [5:0]   a5_offset;
  logic [4:0]   a5_count;
  logic [6:0]   a5_end_position;
  logic         a5_close;
  logic [2:0]   a5_close_status;
  logic         a5_disable;
  logic         a5_end;
  logic [2:0]   a5_end_status;

  always_ff @(posedge clk) begin
    if (rst) begin
      a5_valid <= 1'b0;
    end else begin
      a5_valid <= a4_valid;
    end
  end

  always_ff @(posedge clk) begin
    a5_ring <= a4_ring;
    a5_data <= rotated;
    a5_offset <= a4_offset;
    a5_count <= a4_count;
    a5_end_position <= {1'b0, a4_offset} + {2'b0, a4_count};
    a5_close <= a4_close;
    a5_close_status <= a4_close_status;
    a5_disable <= a4_disable;
    a5_end <= a4_end;
    a5_end_status <= a4_end_status;
  end

  // A5: byte enables over the line and the next one, from the end added at A4
  logic [63:0] enable_a;
  logic [63:0] enable_b;

  always_comb begin
    for (int p = 0; p < 64; p++) begin
      enable_a[p] = 7'(p) >= {1'b0, a5_offset} && 7'(p) < a5_end_position;
      enable_b[p] = 7'(p + 64) < a5_end_position;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a6_valid <= 1'b0;
    end else begin
      a6_valid <= a5_valid;
    end
  end

  always_ff @(posedge clk) begin
    a6_ring <= a5_ring;
    a6_data <= a5_data;
    a6_enable_a <= enable_a;
    a6_enable_b <= enable_b;
    a6_offset <= a5_offset;
    a6_has_a <= a5_count != 5'd0;
    a6_full_a <= a5_count != 5'd0 && a5_end_position >= 7'd64;
    a6_has_b <= a5_end_position > 7'd64;
    a6_last_a <= (a5_end_position >= 7'd64) ? 6'd63 : a5_end_position[5:0] - 6'd1;
    a6_last_b <= a5_end_position[5:0] - 6'd1;
    a6_close <= a5_close;
    a6_close_status <= a5_close_status;
    a6_disable <= a5_disable;
    a6_end <= a5_end;
    a6_end_status <= a5_end_status;
  end

endmodule
