module tve_vertex_unit
  import tve_pkg::*;
#(
  parameter int TAG_BITS = 6
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       in_valid,
  input  logic                       in_divide,
  input  logic [EDGE_COUNT_BITS-1:0] in_count,
  input  logic [EDGE_SUM_BITS-1:0]   in_sum,
  input  logic [2:0]                 in_edge_log2,
  input  logic [1:0]                 in_vertex_bits,
  input  logic                       in_present,
  input  logic [2:0]                 in_vertex,
  input  logic [TAG_BITS-1:0]        in_tag,
  output logic                       out_valid,
  output logic                       out_present,
  output logic [2:0]                 out_vertex,
  output logic [TAG_BITS-1:0]        out_tag
);

  // numerator and count multiples
  logic [17:0] numerator;
  logic [3:0]  divisor_shift;
  logic [13:0] count3;
  logic [13:0] count5;
  logic [13:0] count7;

  always_comb begin
    numerator = {1'b0, in_sum, 1'b0} + {7'd0, in_count};
    divisor_shift = {1'b0, in_edge_log2} + 4'd1 - {2'd0, in_vertex_bits};
    count3 = {3'd0, in_count} + {2'd0, in_count, 1'b0};
    count5 = {3'd0, in_count} + {1'd0, in_count, 2'b0};
    count7 = {in_count, 3'b0} - {3'd0, in_count};
  end

  logic                stage_valid;
  logic                stage_divide;
  logic                stage_present;
  logic [2:0]          stage_vertex;
  logic [TAG_BITS-1:0] stage_tag;
  logic [17:0]         stage_numerator;
  logic [3:0]          stage_shift;
  logic [10:0]         stage_count;
  logic [13:0]         stage_count3;
  logic [13:0]         stage_count5;
  logic [13:0]         stage_count7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_divide <= 1'b0;
      stage_present <= 1'b0;
      stage_vertex <= 3'd0;
      stage_tag <= '0;
      stage_numerator <= 18'd0;
      stage_shift <= 4'd0;
      stage_count <= 11'd0;
      stage_count3 <= 14'd0;
      stage_count5 <= 14'd0;
      stage_count7 <= 14'd0;
    end else begin
      stage_valid <= in_valid;
      stage_divide <= in_divide;
      stage_present <= in_present;
      stage_vertex <= in_vertex;
      stage_tag <= in_tag;
      stage_numerator <= numerator;
      stage_shift <= divisor_shift;
      stage_count <= in_count;
      stage_count3 <= count3;
      stage_count5 <= count5;
      stage_count7 <= count7;
    end
  end

  // quotient by comparison with every multiple of the divisor below 8
  logic [19:0] scaled;
  logic [2:0]  shift;
  logic [7:1][19:0] multiple;
  logic [7:1] reached;
  logic [2:0] quotient;

  always_comb begin
    if (stage_shift[3]) begin
      scaled = {1'b0, stage_numerator, 1'b0};
      shift = 3'd0;
    end else begin
      scaled = {2'd0, stage_numerator};
      shift = stage_shift[2:0];
    end
    multiple[1] = {9'd0, stage_count} << shift;
    multiple[2] = {8'd0, stage_count, 1'b0} << shift;
    multiple[3] = {6'd0, stage_count3} << shift;
    multiple[4] = {7'd0, stage_count, 2'b0} << shift;
    multiple[5] = {6'd0, stage_count5} << shift;
    multiple[6] = {5'd0, stage_count3, 1'b0} << shift;
    multiple[7] = {6'd0, stage_count7} << shift;
    for (int k = 1; k < 8; k++)
      reached[k] = scaled >= multiple[k];
    quotient[2] = reached[4];
    quotient[1] = (reached[2] && !reached[4]) || reached[6];
    quotient[0] = (reached[1] && !reached[2]) || (reached[3] && !reached[4])
                  || (reached[5] && !reached[6]) || reached[7];
  end

  assign out_valid = stage_valid;
  assign out_present = stage_divide ? stage_count != 11'd0 : stage_present;
  assign out_vertex = stage_divide ? quotient : stage_vertex;
  assign out_tag = stage_tag;

endmodule
