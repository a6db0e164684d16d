module tve_merge_vertex
  import tve_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [EDGE_COUNT_BITS-1:0] count,
  input  logic [EDGE_SUM_BITS-1:0]   sum,
  input  logic [2:0]                 edge_log2,
  input  logic [1:0]                 vertex_bits,

  output logic                       present,
  output logic [2:0]                 vertex
);

  localparam int NUMERATOR_BITS = EDGE_SUM_BITS + 2;
  localparam int SCALED_BITS = NUMERATOR_BITS + 1;

  logic [NUMERATOR_BITS-1:0]  numerator;
  logic [3:0]                 shift;
  logic [SCALED_BITS-1:0]     scaled;
  logic [EDGE_COUNT_BITS+1:0] triple;
  logic [EDGE_COUNT_BITS+2:0] fivefold;
  logic [EDGE_COUNT_BITS+2:0] sevenfold;

  logic                       divide_present;
  logic [SCALED_BITS-1:0]     divide_scaled;
  logic [EDGE_COUNT_BITS-1:0] divide_count;
  logic [EDGE_COUNT_BITS+1:0] divide_triple;
  logic [EDGE_COUNT_BITS+2:0] divide_fivefold;
  logic [EDGE_COUNT_BITS+2:0] divide_sevenfold;

  logic [7:1]                 reached;
  logic [2:0]                 quotient;

  // numerator and divisor multiples
  // v = floor(((2s + c) << Q) / (c << (e + 1))) is taken as floor(((2s + c) >> (e + 1 - Q)) / c),
  // which is exact for a nonnegative shift; e = 1 with Q = 3 is the one left shift.
  assign numerator = {1'b0, sum, 1'b0} + {{(NUMERATOR_BITS-EDGE_COUNT_BITS){1'b0}}, count};
  assign shift = {1'b0, edge_log2} + 4'd1 - {2'b00, vertex_bits};

  assign scaled = shift[3] ? {numerator, 1'b0} : {1'b0, numerator >> shift[2:0]};

  assign triple = {1'b0, count, 1'b0} + {2'b00, count};
  assign fivefold = {1'b0, count, 2'b00} + {3'b000, count};
  assign sevenfold = {count, 3'b000} - {3'b000, count};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_present <= 1'b0;
      divide_scaled <= '0;
      divide_count <= '0;
      divide_triple <= '0;
      divide_fivefold <= '0;
      divide_sevenfold <= '0;
    end else begin
      divide_present <= |count;
      divide_scaled <= scaled;
      divide_count <= count;
      divide_triple <= triple;
      divide_fivefold <= fivefold;
      divide_sevenfold <= sevenfold;
    end
  end

  // quotient from seven parallel comparisons
  assign reached[1] = divide_scaled >= SCALED_BITS'(divide_count);
  assign reached[2] = divide_scaled >= SCALED_BITS'({divide_count, 1'b0});
  assign reached[3] = divide_scaled >= SCALED_BITS'(divide_triple);
  assign reached[4] = divide_scaled >= SCALED_BITS'({divide_count, 2'b00});
  assign reached[5] = divide_scaled >= SCALED_BITS'(divide_fivefold);
  assign reached[6] = divide_scaled >= SCALED_BITS'({divide_triple, 1'b0});
  assign reached[7] = divide_scaled >= SCALED_BITS'(divide_sevenfold);

  assign quotient[2] = reached[4];
  assign quotient[1] = reached[4] ? reached[6] : reached[2];
  assign quotient[0] = reached[4] ? (reached[6] ? reached[7] : reached[5]) : (reached[2] ? reached[3] : reached[1]);

  assign present = divide_present;
  assign vertex = divide_present ? quotient : 3'd0;

endmodule
