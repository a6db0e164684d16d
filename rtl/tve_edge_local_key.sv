module tve_edge_local_key
  import tve_pkg::*;
(
  input  logic [3:0]            local_x,
  input  logic [COORD_BITS-1:0] node_y,
  input  logic [COORD_BITS-1:0] node_z,
  input  logic [2:0]            frame_log2,
  output logic [15:0]           local_key
);

  // morton key with the two strip bits of x removed
  always_comb begin
    case (frame_log2)
      3'd2: local_key = {12'd0, node_z[1], node_y[1], node_z[0], node_y[0]};
      3'd3: local_key = {9'd0, node_z[2], node_y[2], node_z[1], node_y[1], node_z[0], node_y[0],
                         local_x[0]};
      3'd4: local_key = {6'd0, node_z[3], node_y[3], node_z[2], node_y[2], node_z[1], node_y[1],
                         local_x[1], node_z[0], node_y[0], local_x[0]};
      3'd5: local_key = {3'd0, node_z[4], node_y[4], node_z[3], node_y[3], node_z[2], node_y[2],
                         local_x[2], node_z[1], node_y[1], local_x[1], node_z[0], node_y[0],
                         local_x[0]};
      default: local_key = {node_z[5], node_y[5], node_z[4], node_y[4], node_z[3], node_y[3],
                            local_x[3], node_z[2], node_y[2], local_x[2], node_z[1], node_y[1],
                            local_x[1], node_z[0], node_y[0], local_x[0]};
    endcase
  end

endmodule
