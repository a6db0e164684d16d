module tve_edge_test
  import tve_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [COORD_BITS-1:0]  in_x,
  input  logic [COORD_BITS-1:0]  in_y,
  input  logic [COORD_BITS-1:0]  in_z,
  input  logic [OFFSET_BITS-1:0] in_ox,
  input  logic [OFFSET_BITS-1:0] in_oy,
  input  logic [OFFSET_BITS-1:0] in_oz,
  input  logic                   in_point,
  input  logic                   in_start,
  input  logic                   in_close_before,
  input  logic                   in_close_after,
  input  logic                   in_frame_end,
  input  logic [2:0]             in_frame_log2,
  input  logic [2:0]             in_edge_log2,
  input  logic [1:0]             in_threshold,
  input  logic [1:0]             in_vertex_bits,

  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [COORD_BITS-1:0]  out_x,
  output logic [COORD_BITS-1:0]  out_y,
  output logic [COORD_BITS-1:0]  out_z,
  output logic [OFFSET_BITS-1:0] out_ox,
  output logic [OFFSET_BITS-1:0] out_oy,
  output logic [OFFSET_BITS-1:0] out_oz,
  output logic [11:0]            out_near,
  output logic                   out_point,
  output logic                   out_start,
  output logic                   out_close_before,
  output logic                   out_close_after,
  output logic                   out_frame_end,
  output logic [2:0]             out_frame_log2,
  output logic [2:0]             out_edge_log2,
  output logic [1:0]             out_vertex_bits
);

  logic [OFFSET_BITS-1:0] edge_mask;
  logic [2:0][OFFSET_BITS-1:0] offset;
  logic [2:0]             low_near;
  logic [2:0]             high_near;

  logic                   first_valid;
  logic                   first_ready;
  logic [COORD_BITS-1:0]  first_x;
  logic [COORD_BITS-1:0]  first_y;
  logic [COORD_BITS-1:0]  first_z;
  logic [OFFSET_BITS-1:0] first_ox;
  logic [OFFSET_BITS-1:0] first_oy;
  logic [OFFSET_BITS-1:0] first_oz;
  logic [2:0]             first_low;
  logic [2:0]             first_high;
  logic                   first_point;
  logic                   first_start;
  logic                   first_close_before;
  logic                   first_close_after;
  logic                   first_frame_end;
  logic [2:0]             first_frame_log2;
  logic [2:0]             first_edge_log2;
  logic [1:0]             first_vertex_bits;

  logic                   second_ready;
  logic [11:0]            near;

  // cross distances against the threshold
  always_comb begin
    case (in_edge_log2)
      3'd2:    edge_mask = 5'd3;
      3'd3:    edge_mask = 5'd7;
      3'd4:    edge_mask = 5'd15;
      3'd5:    edge_mask = 5'd31;
      default: edge_mask = 5'd1;
    endcase
  end

  assign offset = {in_oz, in_oy, in_ox};

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      low_near[a] = offset[a] <= {3'b000, in_threshold};
      high_near[a] = (edge_mask & ~offset[a]) <= {3'b000, in_threshold};
    end
  end

  // stage 1
  assign first_ready = ~first_valid | second_ready;
  assign in_ready = first_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else if (first_ready) begin
      first_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_x <= '0;
      first_y <= '0;
      first_z <= '0;
      first_ox <= '0;
      first_oy <= '0;
      first_oz <= '0;
      first_low <= '0;
      first_high <= '0;
      first_point <= 1'b0;
      first_start <= 1'b0;
      first_close_before <= 1'b0;
      first_close_after <= 1'b0;
      first_frame_end <= 1'b0;
      first_frame_log2 <= '0;
      first_edge_log2 <= '0;
      first_vertex_bits <= '0;
    end else if (first_ready && in_valid) begin
      first_x <= in_x;
      first_y <= in_y;
      first_z <= in_z;
      first_ox <= in_ox;
      first_oy <= in_oy;
      first_oz <= in_oz;
      first_low <= low_near;
      first_high <= high_near;
      first_point <= in_point;
      first_start <= in_start;
      first_close_before <= in_close_before;
      first_close_after <= in_close_after;
      first_frame_end <= in_frame_end;
      first_frame_log2 <= in_frame_log2;
      first_edge_log2 <= in_edge_log2;
      first_vertex_bits <= in_vertex_bits;
    end
  end

  // near flags, edge 4a + cb + 2cc with cross axes (b, c)
  assign near[0] = first_low[1] & first_low[2];
  assign near[1] = first_high[1] & first_low[2];
  assign near[2] = first_low[1] & first_high[2];
  assign near[3] = first_high[1] & first_high[2];
  assign near[4] = first_low[0] & first_low[2];
  assign near[5] = first_high[0] & first_low[2];
  assign near[6] = first_low[0] & first_high[2];
  assign near[7] = first_high[0] & first_high[2];
  assign near[8] = first_low[0] & first_low[1];
  assign near[9] = first_high[0] & first_low[1];
  assign near[10] = first_low[0] & first_high[1];
  assign near[11] = first_high[0] & first_high[1];

  // stage 2
  assign second_ready = ~out_valid | out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (second_ready) begin
      out_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_x <= '0;
      out_y <= '0;
      out_z <= '0;
      out_ox <= '0;
      out_oy <= '0;
      out_oz <= '0;
      out_near <= '0;
      out_point <= 1'b0;
      out_start <= 1'b0;
      out_close_before <= 1'b0;
      out_close_after <= 1'b0;
      out_frame_end <= 1'b0;
      out_frame_log2 <= '0;
      out_edge_log2 <= '0;
      out_vertex_bits <= '0;
    end else if (second_ready && first_valid) begin
      out_x <= first_x;
      out_y <= first_y;
      out_z <= first_z;
      out_ox <= first_ox;
      out_oy <= first_oy;
      out_oz <= first_oz;
      out_near <= near;
      out_point <= first_point;
      out_start <= first_start;
      out_close_before <= first_close_before;
      out_close_after <= first_close_after;
      out_frame_end <= first_frame_end;
      out_frame_log2 <= first_frame_log2;
      out_edge_log2 <= first_edge_log2;
      out_vertex_bits <= first_vertex_bits;
    end
  end

endmodule
