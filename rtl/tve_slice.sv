module tve_slice
  import tve_pkg::*;
#(
  parameter int VERTEX_UNITS = 2
) (
  input  logic                   clk,
  input  logic                   ring_clk,
  input  logic                   rst_n,
  input  logic                   ring_rst_n,

  input  logic                   pt_valid,
  input  logic [LANE_BITS-1:0]   pt_data,
  output logic                   pt_ready,

  output logic                   bw_up_valid,
  output logic [UP_BITS-1:0]     bw_up_data,
  input  logic                   bw_dn_valid,
  input  logic [DN_BITS-1:0]     bw_dn_data,
  input  logic                   bw_dn_limit,

  output logic                   be_up_valid,
  output logic [UP_BITS-1:0]     be_up_data,
  input  logic                   be_dn_valid,
  input  logic [DN_BITS-1:0]     be_dn_data,
  input  logic                   be_dn_limit,

  output logic                   rec_valid,
  output logic [REC_BITS-1:0]    rec_data,
  input  logic                   rec_ready,

  input  logic                   ring_in_valid,
  input  logic [RING_BITS-1:0]   ring_in_data,
  output logic                   ring_in_ready,
  output logic                   ring_out_valid,
  output logic [RING_BITS-1:0]   ring_out_data,
  input  logic                   ring_out_ready,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // shadow configuration and status
  logic [2:0]                    shadow_frame_log2;
  logic [2:0]                    shadow_edge_log2;
  logic [1:0]                    shadow_threshold;
  logic [1:0]                    shadow_vertex_bits;
  logic                          config_reloaded;
  logic                          order_error;

  // lane to edge test
  logic                          beat_valid;
  logic                          beat_ready;
  logic [COORD_BITS-1:0]         beat_x;
  logic [COORD_BITS-1:0]         beat_y;
  logic [COORD_BITS-1:0]         beat_z;
  logic [OFFSET_BITS-1:0]        beat_ox;
  logic [OFFSET_BITS-1:0]        beat_oy;
  logic [OFFSET_BITS-1:0]        beat_oz;
  logic                          beat_point;
  logic                          beat_start;
  logic                          beat_close_before;
  logic                          beat_close_after;
  logic                          beat_frame_end;
  logic [2:0]                    beat_frame_log2;
  logic [2:0]                    beat_edge_log2;
  logic [1:0]                    beat_threshold;
  logic [1:0]                    beat_vertex_bits;

  // edge test to node accumulator
  logic                          tested_valid;
  logic                          tested_ready;
  logic [COORD_BITS-1:0]         tested_x;
  logic [COORD_BITS-1:0]         tested_y;
  logic [COORD_BITS-1:0]         tested_z;
  logic [OFFSET_BITS-1:0]        tested_ox;
  logic [OFFSET_BITS-1:0]        tested_oy;
  logic [OFFSET_BITS-1:0]        tested_oz;
  logic [11:0]                   tested_near;
  logic                          tested_point;
  logic                          tested_start;
  logic                          tested_close_before;
  logic                          tested_close_after;
  logic                          tested_frame_end;
  logic [2:0]                    tested_frame_log2;
  logic [2:0]                    tested_edge_log2;
  logic [1:0]                    tested_vertex_bits;

  // events to the edge table
  logic                          ev_valid;
  logic                          ev_ready;
  logic [1:0]                    ev_kind;
  logic [COORD_BITS-1:0]         ev_x;
  logic [COORD_BITS-1:0]         ev_y;
  logic [COORD_BITS-1:0]         ev_z;
  logic                          ev_frame;
  logic [2:0]                    ev_frame_log2;
  logic [2:0]                    ev_edge_log2;
  logic [1:0]                    ev_vertex_bits;
  logic [11:0][NODE_COUNT_BITS-1:0] ev_count;
  logic [11:0][NODE_SUM_BITS-1:0]   ev_sum;
  logic [POINT_COUNT_BITS-1:0]   ev_point_count;
  logic [POINT_SUM_BITS-1:0]     ev_point_sum_x;
  logic [POINT_SUM_BITS-1:0]     ev_point_sum_y;
  logic [POINT_SUM_BITS-1:0]     ev_point_sum_z;

  // retired nodes
  logic                          ret_valid;
  logic                          ret_ready;
  logic [COORD_BITS-1:0]         ret_x;
  logic [COORD_BITS-1:0]         ret_y;
  logic [COORD_BITS-1:0]         ret_z;
  logic                          ret_frame;
  logic [2:0]                    ret_edge_log2;
  logic [1:0]                    ret_vertex_bits;
  logic [POINT_COUNT_BITS-1:0]   ret_point_count;
  logic [POINT_SUM_BITS-1:0]     ret_point_sum_x;
  logic [POINT_SUM_BITS-1:0]     ret_point_sum_y;
  logic [POINT_SUM_BITS-1:0]     ret_point_sum_z;
  logic [11:0]                   ret_present;
  logic [11:0][2:0]              ret_vertex;

  logic                          marker_valid;
  logic                          marker_frame;
  logic [KEY_BITS-1:0]           marker_bound;
  logic                          marker_frame_end;
  logic                          marker_current;
  logic [1:0]                    records_closed;

  // residuals to the records
  logic                          node_valid;
  logic                          node_ready;
  logic [COORD_BITS-1:0]         node_x;
  logic [COORD_BITS-1:0]         node_y;
  logic [COORD_BITS-1:0]         node_z;
  logic                          node_frame;
  logic [POINT_COUNT_BITS-1:0]   node_point_count;
  logic                          node_has_vertices;
  logic [2:0][4:0]               node_residual;
  logic [11:0]                   node_present;
  logic [11:0][2:0]              node_vertex;
  logic                          centroid_busy;

  // chains are stitched after synthesis
  assign scan_out = '0;

  tve_ring_station #(
    .KIND(0)
  ) u_ring_station (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (ring_in_valid),
    .in_data     (ring_in_data),
    .in_ready    (ring_in_ready),
    .out_valid   (ring_out_valid),
    .out_data    (ring_out_data),
    .out_ready   (ring_out_ready),
    .frame_log2  (shadow_frame_log2),
    .edge_log2   (shadow_edge_log2),
    .threshold   (shadow_threshold),
    .vertex_bits (shadow_vertex_bits),
    .commit      (),
    .reloaded    (config_reloaded),
    .status      ({7'd0, order_error})
  );

  tve_lane_in u_lane_in (
    .clk                (clk),
    .rst_n              (rst_n),
    .pt_valid           (pt_valid),
    .pt_data            (pt_data),
    .pt_ready           (pt_ready),
    .shadow_frame_log2  (shadow_frame_log2),
    .shadow_edge_log2   (shadow_edge_log2),
    .shadow_threshold   (shadow_threshold),
    .shadow_vertex_bits (shadow_vertex_bits),
    .reloaded           (config_reloaded),
    .out_valid          (beat_valid),
    .out_ready          (beat_ready),
    .out_x              (beat_x),
    .out_y              (beat_y),
    .out_z              (beat_z),
    .out_ox             (beat_ox),
    .out_oy             (beat_oy),
    .out_oz             (beat_oz),
    .out_point          (beat_point),
    .out_start          (beat_start),
    .out_close_before   (beat_close_before),
    .out_close_after    (beat_close_after),
    .out_frame_end      (beat_frame_end),
    .out_frame_log2     (beat_frame_log2),
    .out_edge_log2      (beat_edge_log2),
    .out_threshold      (beat_threshold),
    .out_vertex_bits    (beat_vertex_bits),
    .order_error        (order_error)
  );

  tve_edge_test u_edge_test (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (beat_valid),
    .in_ready         (beat_ready),
    .in_x             (beat_x),
    .in_y             (beat_y),
    .in_z             (beat_z),
    .in_ox            (beat_ox),
    .in_oy            (beat_oy),
    .in_oz            (beat_oz),
    .in_point         (beat_point),
    .in_start         (beat_start),
    .in_close_before  (beat_close_before),
    .in_close_after   (beat_close_after),
    .in_frame_end     (beat_frame_end),
    .in_frame_log2    (beat_frame_log2),
    .in_edge_log2     (beat_edge_log2),
    .in_threshold     (beat_threshold),
    .in_vertex_bits   (beat_vertex_bits),
    .out_valid        (tested_valid),
    .out_ready        (tested_ready),
    .out_x            (tested_x),
    .out_y            (tested_y),
    .out_z            (tested_z),
    .out_ox           (tested_ox),
    .out_oy           (tested_oy),
    .out_oz           (tested_oz),
    .out_near         (tested_near),
    .out_point        (tested_point),
    .out_start        (tested_start),
    .out_close_before (tested_close_before),
    .out_close_after  (tested_close_after),
    .out_frame_end    (tested_frame_end),
    .out_frame_log2   (tested_frame_log2),
    .out_edge_log2    (tested_edge_log2),
    .out_vertex_bits  (tested_vertex_bits)
  );

  tve_node_acc u_node_acc (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (tested_valid),
    .in_ready        (tested_ready),
    .in_x            (tested_x),
    .in_y            (tested_y),
    .in_z            (tested_z),
    .in_ox           (tested_ox),
    .in_oy           (tested_oy),
    .in_oz           (tested_oz),
    .in_near         (tested_near),
    .in_point        (tested_point),
    .in_start        (tested_start),
    .in_close_before (tested_close_before),
    .in_close_after  (tested_close_after),
    .in_frame_end    (tested_frame_end),
    .in_frame_log2   (tested_frame_log2),
    .in_edge_log2    (tested_edge_log2),
    .in_vertex_bits  (tested_vertex_bits),
    .ev_valid        (ev_valid),
    .ev_ready        (ev_ready),
    .ev_kind         (ev_kind),
    .ev_x            (ev_x),
    .ev_y            (ev_y),
    .ev_z            (ev_z),
    .ev_frame        (ev_frame),
    .ev_frame_log2   (ev_frame_log2),
    .ev_edge_log2    (ev_edge_log2),
    .ev_vertex_bits  (ev_vertex_bits),
    .ev_count        (ev_count),
    .ev_sum          (ev_sum),
    .ev_point_count  (ev_point_count),
    .ev_point_sum_x  (ev_point_sum_x),
    .ev_point_sum_y  (ev_point_sum_y),
    .ev_point_sum_z  (ev_point_sum_z)
  );

  tve_edge_table #(
    .VERTEX_UNITS(VERTEX_UNITS)
  ) u_edge_table (
    .clk              (clk),
    .rst_n            (rst_n),
    .ev_valid         (ev_valid),
    .ev_ready         (ev_ready),
    .ev_kind          (ev_kind),
    .ev_x             (ev_x),
    .ev_y             (ev_y),
    .ev_z             (ev_z),
    .ev_frame         (ev_frame),
    .ev_frame_log2    (ev_frame_log2),
    .ev_edge_log2     (ev_edge_log2),
    .ev_vertex_bits   (ev_vertex_bits),
    .ev_count         (ev_count),
    .ev_sum           (ev_sum),
    .ev_point_count   (ev_point_count),
    .ev_point_sum_x   (ev_point_sum_x),
    .ev_point_sum_y   (ev_point_sum_y),
    .ev_point_sum_z   (ev_point_sum_z),
    .ret_valid        (ret_valid),
    .ret_ready        (ret_ready),
    .ret_x            (ret_x),
    .ret_y            (ret_y),
    .ret_z            (ret_z),
    .ret_frame        (ret_frame),
    .ret_edge_log2    (ret_edge_log2),
    .ret_vertex_bits  (ret_vertex_bits),
    .ret_point_count  (ret_point_count),
    .ret_point_sum_x  (ret_point_sum_x),
    .ret_point_sum_y  (ret_point_sum_y),
    .ret_point_sum_z  (ret_point_sum_z),
    .ret_present      (ret_present),
    .ret_vertex       (ret_vertex),
    .marker_valid     (marker_valid),
    .marker_frame     (marker_frame),
    .marker_bound     (marker_bound),
    .marker_frame_end (marker_frame_end),
    .marker_current   (marker_current),
    .records_closed   (records_closed),
    .be_up_valid      (be_up_valid),
    .be_up_data       (be_up_data),
    .be_dn_valid      (be_dn_valid),
    .be_dn_data       (be_dn_data),
    .be_dn_limit     (be_dn_limit),
    .bw_up_valid      (bw_up_valid),
    .bw_up_data       (bw_up_data),
    .bw_dn_valid      (bw_dn_valid),
    .bw_dn_data       (bw_dn_data),
    .bw_dn_limit     (bw_dn_limit)
  );

  tve_centroid u_centroid (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (ret_valid),
    .in_ready         (ret_ready),
    .in_x             (ret_x),
    .in_y             (ret_y),
    .in_z             (ret_z),
    .in_frame         (ret_frame),
    .in_edge_log2     (ret_edge_log2),
    .in_vertex_bits   (ret_vertex_bits),
    .in_point_count   (ret_point_count),
    .in_point_sum_x   (ret_point_sum_x),
    .in_point_sum_y   (ret_point_sum_y),
    .in_point_sum_z   (ret_point_sum_z),
    .in_present       (ret_present),
    .in_vertex        (ret_vertex),
    .out_valid        (node_valid),
    .out_ready        (node_ready),
    .out_x            (node_x),
    .out_y            (node_y),
    .out_z            (node_z),
    .out_frame        (node_frame),
    .out_point_count  (node_point_count),
    .out_has_vertices (node_has_vertices),
    .out_residual     (node_residual),
    .out_present      (node_present),
    .out_vertex       (node_vertex),
    .busy             (centroid_busy)
  );

  // a node offered by the edge table or inside the centroid holds back the markers
  tve_rec_out u_rec_out (
    .clk               (clk),
    .rst_n             (rst_n),
    .node_valid        (node_valid),
    .node_ready        (node_ready),
    .node_x            (node_x),
    .node_y            (node_y),
    .node_z            (node_z),
    .node_frame        (node_frame),
    .node_point_count  (node_point_count),
    .node_has_vertices (node_has_vertices),
    .node_residual     (node_residual),
    .node_present      (node_present),
    .node_vertex       (node_vertex),
    .node_pending      (centroid_busy | ret_valid),
    .marker_valid      (marker_valid),
    .marker_frame      (marker_frame),
    .marker_bound      (marker_bound),
    .marker_frame_end  (marker_frame_end),
    .marker_current    (marker_current),
    .closed_frames     (records_closed),
    .rec_valid         (rec_valid),
    .rec_data          (rec_data),
    .rec_ready         (rec_ready)
  );

endmodule
