module tve_centroid
  import tve_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        in_valid,
  output logic                        in_ready,
  input  logic [COORD_BITS-1:0]       in_x,
  input  logic [COORD_BITS-1:0]       in_y,
  input  logic [COORD_BITS-1:0]       in_z,
  input  logic                        in_frame,
  input  logic [2:0]                  in_edge_log2,
  input  logic [1:0]                  in_vertex_bits,
  input  logic [POINT_COUNT_BITS-1:0] in_point_count,
  input  logic [POINT_SUM_BITS-1:0]   in_point_sum_x,
  input  logic [POINT_SUM_BITS-1:0]   in_point_sum_y,
  input  logic [POINT_SUM_BITS-1:0]   in_point_sum_z,
  input  logic [11:0]                 in_present,
  input  logic [11:0][2:0]            in_vertex,

  output logic                        out_valid,
  input  logic                        out_ready,
  output logic [COORD_BITS-1:0]       out_x,
  output logic [COORD_BITS-1:0]       out_y,
  output logic [COORD_BITS-1:0]       out_z,
  output logic                        out_frame,
  output logic [POINT_COUNT_BITS-1:0] out_point_count,
  output logic                        out_has_vertices,
  output logic [2:0][4:0]             out_residual,
  output logic [11:0]                 out_present,
  output logic [11:0][2:0]            out_vertex,

  output logic                        busy
);

  // (2 S + np) << Q is below 2^25 and (np << e) << 3 below 2^24
  localparam int MEAN_BITS = 25;
  localparam int DIVISOR_BITS = 24;
  localparam int VERTEX_SUM_BITS = 8;
  localparam int VERTEX_STEP_BITS = 10;

  logic [2:0][POINT_SUM_BITS-1:0] point_sum;
  logic [2:0][POINT_SUM_BITS+1:0] doubled_sum;
  logic [2:0][MEAN_BITS-1:0]      mean_numerator;
  logic [DIVISOR_BITS-1:0]        mean_divisor;
  logic [2:0][VERTEX_SUM_BITS-1:0] vertex_sum;
  logic [3:0]                     vertex_count;
  logic [11:0][3:0]               along_coordinate;
  logic [2:0][3:0]                cross_count;

  logic [2:0][MEAN_BITS-1:0]      mean_remainder;
  logic [DIVISOR_BITS-1:0]        mean_step;
  logic [2:0][3:0]                mean_quotient;
  logic [2:0][VERTEX_SUM_BITS-1:0] vertex_remainder;
  logic [3:0]                     divisor_count;
  logic [5:0]                     divisor_triple;
  logic [2:0][5:0]                vertex_quotient;
  logic [1:0]                     step;
  logic                           take;

  logic [2:0]                     mean_bit;
  logic [2:0][MEAN_BITS-1:0]      mean_difference;
  logic [2:0][1:0]                vertex_digit;
  logic [2:0][VERTEX_SUM_BITS-1:0] vertex_next;
  logic [2:0][4:0]                residual;
  logic [3:0]                     vertex_shift;
  logic [2:0]                     vertex_shift_step;
  logic [VERTEX_STEP_BITS-1:0]    vertex_single;
  logic [VERTEX_STEP_BITS-1:0]    vertex_double;
  logic [VERTEX_STEP_BITS-1:0]    vertex_triple;

  assign take = in_valid & in_ready;
  assign in_ready = ~busy;

  // point mean numerators and divisor
  assign point_sum = {in_point_sum_z, in_point_sum_y, in_point_sum_x};

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      doubled_sum[a] = {point_sum[a], 1'b0} + (POINT_SUM_BITS+2)'(in_point_count);
      mean_numerator[a] = MEAN_BITS'(doubled_sum[a]) << in_vertex_bits;
    end
    mean_divisor = DIVISOR_BITS'(in_point_count) << (4'(in_edge_log2) + 4'd3);
  end

  // vertex coordinate sums, 2v + 1 along the edge and 2^(Q+1) on a cross axis at corner 1
  always_comb begin
    for (int i = 0; i < 12; i++) begin
      along_coordinate[i] = in_present[i] ? {in_vertex[i], 1'b1} : 4'd0;
    end
    for (int a = 0; a < 3; a++) begin
      vertex_sum[a] = VERTEX_SUM_BITS'(along_coordinate[4*a]) + VERTEX_SUM_BITS'(along_coordinate[4*a+1])
                    + VERTEX_SUM_BITS'(along_coordinate[4*a+2]) + VERTEX_SUM_BITS'(along_coordinate[4*a+3])
                    + (VERTEX_SUM_BITS'(cross_count[a]) << vertex_shift);
    end
    vertex_count = '0;
    for (int i = 0; i < 12; i++) begin
      vertex_count = vertex_count + 4'(in_present[i]);
    end
  end

  assign cross_count[0] = 4'(in_present[5]) + 4'(in_present[7]) + 4'(in_present[9]) + 4'(in_present[11]);
  assign cross_count[1] = 4'(in_present[1]) + 4'(in_present[3]) + 4'(in_present[10]) + 4'(in_present[11]);
  assign cross_count[2] = 4'(in_present[2]) + 4'(in_present[3]) + 4'(in_present[6]) + 4'(in_present[7]);
  assign vertex_shift = 4'(in_vertex_bits) + 4'd1;

  // one mean bit and two centroid bits a step
  // The mean is below 2^(Q+1) <= 16 and the vertex centroid at most 16, so four steps cover both.
  assign vertex_shift_step = 3'd4 - {step, 1'b0};
  assign vertex_single = VERTEX_STEP_BITS'(divisor_count) << vertex_shift_step;
  assign vertex_double = VERTEX_STEP_BITS'({divisor_count, 1'b0}) << vertex_shift_step;
  assign vertex_triple = VERTEX_STEP_BITS'(divisor_triple) << vertex_shift_step;

  for (genvar a = 0; a < 3; a++) begin : g_axis
    logic [VERTEX_STEP_BITS-1:0] remainder;

    assign mean_difference[a] = mean_remainder[a] - MEAN_BITS'(mean_step);
    assign mean_bit[a] = mean_remainder[a] >= MEAN_BITS'(mean_step);
    assign remainder = VERTEX_STEP_BITS'(vertex_remainder[a]);

    always_comb begin
      if (remainder >= vertex_triple) begin
        vertex_digit[a] = 2'd3;
        vertex_next[a] = VERTEX_SUM_BITS'(remainder - vertex_triple);
      end else if (remainder >= vertex_double) begin
        vertex_digit[a] = 2'd2;
        vertex_next[a] = VERTEX_SUM_BITS'(remainder - vertex_double);
      end else if (remainder >= vertex_single) begin
        vertex_digit[a] = 2'd1;
        vertex_next[a] = VERTEX_SUM_BITS'(remainder - vertex_single);
      end else begin
        vertex_digit[a] = 2'd0;
        vertex_next[a] = VERTEX_SUM_BITS'(remainder);
      end
    end

    assign residual[a] = {1'b0, mean_quotient[a][2:0], mean_bit[a]} - vertex_quotient[a][4:0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mean_remainder[a] <= '0;
        mean_quotient[a] <= '0;
        vertex_remainder[a] <= '0;
        vertex_quotient[a] <= '0;
      end else if (take) begin
        mean_remainder[a] <= mean_numerator[a];
        mean_quotient[a] <= '0;
        vertex_remainder[a] <= vertex_sum[a];
        vertex_quotient[a] <= '0;
      end else if (busy && !out_valid) begin
        if (mean_bit[a]) begin
          mean_remainder[a] <= mean_difference[a];
        end
        mean_quotient[a] <= {mean_quotient[a][2:0], mean_bit[a]};
        if (step != 2'd3) begin
          vertex_remainder[a] <= vertex_next[a];
          vertex_quotient[a] <= {vertex_quotient[a][3:0], vertex_digit[a]};
        end
      end
    end
  end

  // division steps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      out_valid <= 1'b0;
      step <= '0;
    end else if (take) begin
      busy <= 1'b1;
      step <= '0;
    end else if (out_valid && out_ready) begin
      busy <= 1'b0;
      out_valid <= 1'b0;
    end else if (busy && !out_valid) begin
      step <= step + 1'b1;
      if (step == 2'd3) begin
        out_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mean_step <= '0;
      divisor_count <= '0;
      divisor_triple <= '0;
    end else if (take) begin
      mean_step <= mean_divisor;
      divisor_count <= vertex_count;
      divisor_triple <= 6'(vertex_count) + {1'b0, vertex_count, 1'b0};
    end else if (busy && !out_valid) begin
      mean_step <= mean_step >> 1;
    end
  end

  // node fields held for the records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_x <= '0;
      out_y <= '0;
      out_z <= '0;
      out_frame <= 1'b0;
      out_point_count <= '0;
      out_present <= '0;
      out_vertex <= '0;
    end else if (take) begin
      out_x <= in_x;
      out_y <= in_y;
      out_z <= in_z;
      out_frame <= in_frame;
      out_point_count <= in_point_count;
      out_present <= in_present;
      for (int i = 0; i < 12; i++) begin
        out_vertex[i] <= in_present[i] ? in_vertex[i] : 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_has_vertices <= 1'b0;
      out_residual <= '0;
    end else if (busy && !out_valid && step == 2'd3) begin
      out_has_vertices <= divisor_count != 4'd0;
      for (int a = 0; a < 3; a++) begin
        out_residual[a] <= divisor_count != 4'd0 ? residual[a] : 5'd0;
      end
    end
  end

endmodule
