module tve_edge_locate
  import tve_pkg::*;
(
  input  logic [COORD_BITS-1:0] node_x,
  input  logic [COORD_BITS-1:0] node_y,
  input  logic [COORD_BITS-1:0] node_z,
  input  logic [2:0]            frame_log2,
  input  logic [2:0]            index_base,
  output logic [11:0][7:0]      edge_index,
  output logic [11:0]           edge_parity,
  output logic [11:0]           edge_included
);

  logic [COORD_BITS-1:0]      strip_mask;
  logic [COORD_BITS-1:0]      local_x;
  logic [2:0][COORD_BITS-1:0] node;
  logic [2:0]                 above_low;

  always_comb begin
    case (frame_log2)
      3'd2: strip_mask = 6'd0;
      3'd3: strip_mask = 6'd1;
      3'd4: strip_mask = 6'd3;
      3'd5: strip_mask = 6'd7;
      default: strip_mask = 6'd15;
    endcase
    local_x = node_x & strip_mask;
    node[0] = node_x;
    node[1] = node_y;
    node[2] = node_z;
    above_low[0] = local_x != 6'd0;
    above_low[1] = node_y != 6'd0;
    above_low[2] = node_z != 6'd0;
  end

  for (genvar i = 0; i < 12; i++) begin : g_edge
    localparam int Axis = i / 4;
    localparam int AxisB = (Axis == 0) ? 1 : 0;
    localparam int AxisC = (Axis == 2) ? 1 : 2;
    localparam bit CornerB = i[0];
    localparam bit CornerC = i[1];

    logic [2:0]                 vertex_b;
    logic [2:0]                 vertex_c;
    logic                       back_b;
    logic                       back_c;
    logic [6:0]                 step_b;
    logic [6:0]                 step_c;
    logic [7:0]                 node_offset;
    logic [2:0][COORD_BITS-1:0] first;
    logic [6:0]                 first_key;

    always_comb begin
      vertex_b = node[AxisB][2:0] + 3'(CornerB);
      vertex_c = node[AxisC][2:0] + 3'(CornerC);
      back_b = !CornerB && above_low[AxisB];
      back_c = !CornerC && above_low[AxisC];
      step_b = key_step(2'(AxisB), vertex_b);
      step_c = key_step(2'(AxisC), vertex_c);

      // offsets from the first sharer
      node_offset = {1'b0, back_b ? step_b : 7'd0} + {1'b0, back_c ? step_c : 7'd0};

      // first sharer and its entry
      first = node;
      first[AxisB] = node[AxisB] - 6'(back_b);
      first[AxisC] = node[AxisC] - 6'(back_c);
      first_key = local_key_low(first[0][2:0], first[1][2:0], first[2][2:0], frame_log2);
    end

    assign edge_index[i] = {first_key[6:4] + index_base, first_key[3:0], CornerB | above_low[AxisB]};
    assign edge_parity[i] = vertex_b[0] ^ vertex_c[0];
    assign edge_included[i] = node_offset < 8'd64;
  end

endmodule
