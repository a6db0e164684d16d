package tve_pkg;

  // coordinates and keys
  localparam int COORD_BITS = 6;
  localparam int OFFSET_BITS = 5;
  localparam int KEY_BITS = 3 * COORD_BITS;
  localparam int PLANE_KEY_BITS = 2 * COORD_BITS;

  // bus widths
  localparam int LANE_BITS = 64;
  localparam int UP_BITS = 71;
  localparam int DN_BITS = 20;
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

  // key step from v - 1 to v along one axis, 64 when past the window
  function automatic logic [6:0] key_step(input logic [1:0] axis, input logic [2:0] vertex);
    logic [1:0] zeros;
    logic [6:0] step;
    if (vertex[0])
      zeros = 2'd0;
    else if (vertex[1])
      zeros = 2'd1;
    else if (vertex[2])
      zeros = 2'd2;
    else
      zeros = 2'd3;
    case ({axis, zeros})
      4'b00_00: step = 7'd1;
      4'b00_01: step = 7'd7;
      4'b00_10: step = 7'd55;
      4'b01_00: step = 7'd2;
      4'b01_01: step = 7'd14;
      4'b10_00: step = 7'd4;
      4'b10_01: step = 7'd28;
      default:  step = 7'd64;
    endcase
    return step;
  endfunction

  function automatic logic [6:0] local_key_low(
      input logic [2:0] x,
      input logic [2:0] y,
      input logic [2:0] z,
      input logic [2:0] frame);
    logic [6:0] key;
    case (frame)
      3'd2: key = {3'd0, z[1], y[1], z[0], y[0]};
      3'd3: key = {z[2], y[2], z[1], y[1], z[0], y[0], x[0]};
      3'd4: key = {y[2], z[1], y[1], x[1], z[0], y[0], x[0]};
      default: key = {x[2], z[1], y[1], x[1], z[0], y[0], x[0]};
    endcase
    return key;
  endfunction

  function automatic logic in_window(input logic [18:0] position, input logic [18:0] oldest);
    logic [18:0] distance;
    distance = position - oldest;
    return distance[18] || distance <= 19'd64;
  endfunction

  // plane cell key of an exchanged frame, 16 cells across at most
  function automatic logic [7:0] cell_key(input logic [3:0] y, input logic [3:0] z);
    return {z[3], y[3], z[2], y[2], z[1], y[1], z[0], y[0]};
  endfunction

endpackage
