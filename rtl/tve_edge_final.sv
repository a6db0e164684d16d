module tve_edge_final
  import tve_pkg::*;
(
  input  logic [COORD_BITS-1:0] node_x,
  input  logic [COORD_BITS-1:0] node_y,
  input  logic [COORD_BITS-1:0] node_z,
  input  logic [2:0]            frame_log2,
  input  logic                  exchange_west,
  input  logic                  exchange_east,
  output logic [11:0]           edge_exchanged,
  output logic [11:0][5:0]      edge_final
);

  logic [COORD_BITS-1:0]      strip_mask;
  logic [COORD_BITS-1:0]      frame_max;
  logic [COORD_BITS-1:0]      local_x;
  logic [2:0][COORD_BITS-1:0] node;
  logic [2:0]                 above_low;
  logic [2:0]                 below_high;

  always_comb begin
    case (frame_log2)
      3'd2: strip_mask = 6'd0;
      3'd3: strip_mask = 6'd1;
      3'd4: strip_mask = 6'd3;
      3'd5: strip_mask = 6'd7;
      default: strip_mask = 6'd15;
    endcase
    case (frame_log2)
      3'd2: frame_max = 6'd3;
      3'd3: frame_max = 6'd7;
      3'd4: frame_max = 6'd15;
      3'd5: frame_max = 6'd31;
      default: frame_max = 6'd63;
    endcase
    local_x = node_x & strip_mask;
    node[0] = node_x;
    node[1] = node_y;
    node[2] = node_z;
    above_low[0] = local_x != 6'd0;
    below_high[0] = local_x != strip_mask;
    above_low[1] = node_y != 6'd0;
    below_high[1] = node_y != frame_max;
    above_low[2] = node_z != 6'd0;
    below_high[2] = node_z != frame_max;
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
    logic                       two_b;
    logic                       two_c;
    logic [6:0]                 step_b;
    logic [6:0]                 step_c;
    logic [7:0]                 node_offset;
    logic [7:0]                 both_offset;
    logic [6:0]                 reach_b;
    logic [6:0]                 reach_c;
    logic [5:0]                 last_offset;

    always_comb begin
      vertex_b = node[AxisB][2:0] + 3'(CornerB);
      vertex_c = node[AxisC][2:0] + 3'(CornerC);
      back_b = !CornerB && above_low[AxisB];
      back_c = !CornerC && above_low[AxisC];
      two_b = CornerB ? below_high[AxisB] : above_low[AxisB];
      two_c = CornerC ? below_high[AxisC] : above_low[AxisC];
      step_b = key_step(2'(AxisB), vertex_b);
      step_c = key_step(2'(AxisC), vertex_c);

      // offsets from the first sharer
      node_offset = {1'b0, back_b ? step_b : 7'd0} + {1'b0, back_c ? step_c : 7'd0};
      both_offset = {1'b0, step_b} + {1'b0, step_c};
      reach_b = (two_b && !step_b[6]) ? step_b : 7'd0;
      reach_c = (two_c && !step_c[6]) ? step_c : 7'd0;
      if (two_b && two_c && both_offset < 8'd64)
        last_offset = both_offset[5:0];
      else if (reach_b > reach_c)
        last_offset = reach_b[5:0];
      else
        last_offset = reach_c[5:0];
    end

    assign edge_final[i] = node_offset < 8'd64 ? last_offset - node_offset[5:0] : 6'd0;
    if (Axis == 0) begin : g_cross
      assign edge_exchanged[i] = 1'b0;
    end else begin : g_plane
      assign edge_exchanged[i] = CornerB ? (!below_high[0] && exchange_east)
                                         : (!above_low[0] && exchange_west);
    end
  end

endmodule
