package tve_pkg;

  // coordinates and keys
  localparam int COORD_BITS = 6;
  localparam int OFFSET_BITS = 5;
  localparam int KEY_BITS = 3 * COORD_BITS;
  localparam int PLANE_KEY_BITS = 2 * COORD_BITS;

  // bus widths
  localparam int LANE_BITS = 64;
  localparam int UP_BITS = 75;
  localparam int DN_BITS = 24;
  localparam int REC_BITS = 64;
  localparam int OUT_BITS = 128;
  localparam int RING_BITS = 16;
  localparam int SCAN_CHAINS = 4;

  // edge sums
  localparam int NODE_COUNT_BITS = 9;
  localparam int NODE_SUM_BITS = 14;
  localparam int EDGE_COUNT_BITS = 11;
  localparam int EDGE_SUM_BITS = 16;
  localparam int POINT_COUNT_BITS = 16;
  localparam int POINT_SUM_BITS = 21;

  // record types
  localparam logic [1:0] REC_NODE = 2'd1;
  localparam logic [1:0] REC_SEGMENT = 2'd2;
  localparam logic [1:0] REC_MARKER = 2'd3;

  // lane beat fields
  localparam int LANE_FIRST = 33;
  localparam int LANE_LAST = 34;
  localparam int LANE_FRAME_END = 35;
  localparam int LANE_POINT_VALID = 36;
  localparam int LANE_SWITCH = 37;

  // ring registers
  localparam logic [3:0] REG_FRAME_LOG2 = 4'd0;
  localparam logic [3:0] REG_EDGE_LOG2 = 4'd1;
  localparam logic [3:0] REG_THRESHOLD = 4'd2;
  localparam logic [3:0] REG_VERTEX_BITS = 4'd3;
  localparam logic [3:0] REG_COMMIT = 4'd0;
  localparam logic [3:0] REG_STATUS = 4'd8;
  localparam logic [3:0] REG_FRAMES = 4'd8;
  localparam logic [2:0] HOP_RESPONSE = 3'd7;

  // morton key, x in the least significant bit of every triple
  function automatic logic [KEY_BITS-1:0] morton_key(
      input logic [COORD_BITS-1:0] x,
      input logic [COORD_BITS-1:0] y,
      input logic [COORD_BITS-1:0] z);
    logic [KEY_BITS-1:0] key;
    for (int b = 0; b < COORD_BITS; b++) begin
      key[3*b] = x[b];
      key[3*b+1] = y[b];
      key[3*b+2] = z[b];
    end
    return key;
  endfunction

  // plane cell key, y in the even bits
  function automatic logic [PLANE_KEY_BITS-1:0] plane_key(
      input logic [COORD_BITS-1:0] y,
      input logic [COORD_BITS-1:0] z);
    logic [PLANE_KEY_BITS-1:0] key;
    for (int b = 0; b < COORD_BITS; b++) begin
      key[2*b] = y[b];
      key[2*b+1] = z[b];
    end
    return key;
  endfunction

endpackage
