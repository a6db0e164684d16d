module tve_top
  import tve_pkg::*;
(
  input  logic                   clk,
  input  logic                   ring_clk,
  input  logic                   scan_clk,
  input  logic                   rst_n,
  input  logic                   ring_rst_n,

  input  logic [3:0]             pt_valid,
  input  logic [4*LANE_BITS-1:0] pt_data,
  output logic [3:0]             pt_ready,

  output logic                   rec_valid,
  output logic [OUT_BITS-1:0]    rec_data,
  input  logic                   rec_ready,

  input  logic                   ring_in_valid,
  input  logic [RING_BITS-1:0]   ring_in_data,
  output logic                   ring_in_ready,
  output logic                   ring_out_valid,
  output logic [RING_BITS-1:0]   ring_out_data,
  input  logic                   ring_out_ready,

  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic                            root_clk;
  logic                            root_ring_clk;
  logic                            port_rst_n;
  logic                            ring_port_rst_n;
  logic                            top_rst_n;
  logic                            top_ring_rst_n;
  logic [3:0]                      slice_rst_n;
  logic [3:0]                      slice_ring_rst_n;

  logic [3:0]                      lane_valid;
  logic [3:0][LANE_BITS-1:0]       lane_data;
  logic [3:0]                      lane_ready;
  logic [3:0]                      slice_valid;

  logic [3:1]                      bw_up_valid;
  logic [3:1][UP_BITS-1:0]         bw_up_data;
  logic [3:0]                      bw_dn_valid;
  logic [3:0][DN_BITS-1:0]         bw_dn_data;
  logic [3:0]                      bw_dn_limit;
  logic [2:0]                      be_up_valid;
  logic [2:0][UP_BITS-1:0]         be_up_data;
  logic [3:0]                      be_dn_valid;
  logic [3:0][DN_BITS-1:0]         be_dn_data;
  logic [3:0]                      be_dn_limit;

  logic [3:0]                      slice_rec_valid;
  logic [3:0][REC_BITS-1:0]        slice_rec_data;
  logic [3:0]                      slice_rec_ready;

  logic [4:0]                      hop_valid;
  logic [4:0][RING_BITS-1:0]       hop_data;
  logic [4:0]                      hop_ready;
  logic                            west_in_ready;

  logic [3:0][SCAN_CHAINS-1:0]     slice_scan_out;

  logic                            commit;
  logic [7:0]                      frames;

  logic                            beat_valid;
  logic                            beat_ready;
  logic                            beat_frame_end;
  logic                            beat_parity;
  logic [REC_BITS-1:0]             beat_node;
  logic [REC_BITS-1:0]             beat_segment;

  // clocks and resets
  tve_clock_reset u_clock_reset (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .root_clk         (root_clk),
    .root_ring_clk    (root_ring_clk),
    .port_rst_n       (port_rst_n),
    .ring_port_rst_n  (ring_port_rst_n),
    .top_rst_n        (top_rst_n),
    .top_ring_rst_n   (top_ring_rst_n),
    .slice_rst_n      (slice_rst_n),
    .slice_ring_rst_n (slice_ring_rst_n)
  );

  // lanes
  tve_ingress u_ingress (
    .clk        (root_clk),
    .rst_n      (top_rst_n),
    .port_rst_n (port_rst_n),
    .pt_valid   (pt_valid),
    .pt_data    (pt_data),
    .pt_ready   (pt_ready),
    .commit     (commit),
    .lane_valid (lane_valid),
    .lane_data  (lane_data),
    .lane_ready (lane_ready)
  );

  // A slice's registered ready falls one edge after its rst_n, so the valid into a slice is
  // gated with that slice's reset to keep the lane from moving a beat into a slice in reset.
  assign slice_valid = lane_valid & slice_rst_n;

  // slices, west to east
  // the up buses of the outer planes and the configuration outputs of the
  // top stations are left open
  /* verilator lint_off PINCONNECTEMPTY */
  tve_slice u_slice0 (
    .clk            (root_clk),
    .ring_clk       (root_ring_clk),
    .rst_n          (slice_rst_n[0]),
    .ring_rst_n     (slice_ring_rst_n[0]),
    .pt_valid       (slice_valid[0]),
    .pt_data        (lane_data[0]),
    .pt_ready       (lane_ready[0]),
    .bw_up_valid    (),
    .bw_up_data     (),
    .bw_dn_valid    (bw_dn_valid[0]),
    .bw_dn_data     (bw_dn_data[0]),
    .bw_dn_limit   (bw_dn_limit[0]),
    .be_up_valid    (be_up_valid[0]),
    .be_up_data     (be_up_data[0]),
    .be_dn_valid    (be_dn_valid[0]),
    .be_dn_data     (be_dn_data[0]),
    .be_dn_limit   (be_dn_limit[0]),
    .rec_valid      (slice_rec_valid[0]),
    .rec_data       (slice_rec_data[0]),
    .rec_ready      (slice_rec_ready[0]),
    .ring_in_valid  (hop_valid[0]),
    .ring_in_data   (hop_data[0]),
    .ring_in_ready  (hop_ready[0]),
    .ring_out_valid (hop_valid[1]),
    .ring_out_data  (hop_data[1]),
    .ring_out_ready (hop_ready[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (slice_scan_out[0])
  );

  tve_slice u_slice1 (
    .clk            (root_clk),
    .ring_clk       (root_ring_clk),
    .rst_n          (slice_rst_n[1]),
    .ring_rst_n     (slice_ring_rst_n[1]),
    .pt_valid       (slice_valid[1]),
    .pt_data        (lane_data[1]),
    .pt_ready       (lane_ready[1]),
    .bw_up_valid    (bw_up_valid[1]),
    .bw_up_data     (bw_up_data[1]),
    .bw_dn_valid    (bw_dn_valid[1]),
    .bw_dn_data     (bw_dn_data[1]),
    .bw_dn_limit   (bw_dn_limit[1]),
    .be_up_valid    (be_up_valid[1]),
    .be_up_data     (be_up_data[1]),
    .be_dn_valid    (be_dn_valid[1]),
    .be_dn_data     (be_dn_data[1]),
    .be_dn_limit   (be_dn_limit[1]),
    .rec_valid      (slice_rec_valid[1]),
    .rec_data       (slice_rec_data[1]),
    .rec_ready      (slice_rec_ready[1]),
    .ring_in_valid  (hop_valid[1]),
    .ring_in_data   (hop_data[1]),
    .ring_in_ready  (hop_ready[1]),
    .ring_out_valid (hop_valid[2]),
    .ring_out_data  (hop_data[2]),
    .ring_out_ready (hop_ready[2]),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_out[0]),
    .scan_out       (slice_scan_out[1])
  );

  tve_slice u_slice2 (
    .clk            (root_clk),
    .ring_clk       (root_ring_clk),
    .rst_n          (slice_rst_n[2]),
    .ring_rst_n     (slice_ring_rst_n[2]),
    .pt_valid       (slice_valid[2]),
    .pt_data        (lane_data[2]),
    .pt_ready       (lane_ready[2]),
    .bw_up_valid    (bw_up_valid[2]),
    .bw_up_data     (bw_up_data[2]),
    .bw_dn_valid    (bw_dn_valid[2]),
    .bw_dn_data     (bw_dn_data[2]),
    .bw_dn_limit   (bw_dn_limit[2]),
    .be_up_valid    (be_up_valid[2]),
    .be_up_data     (be_up_data[2]),
    .be_dn_valid    (be_dn_valid[2]),
    .be_dn_data     (be_dn_data[2]),
    .be_dn_limit   (be_dn_limit[2]),
    .rec_valid      (slice_rec_valid[2]),
    .rec_data       (slice_rec_data[2]),
    .rec_ready      (slice_rec_ready[2]),
    .ring_in_valid  (hop_valid[2]),
    .ring_in_data   (hop_data[2]),
    .ring_in_ready  (hop_ready[2]),
    .ring_out_valid (hop_valid[3]),
    .ring_out_data  (hop_data[3]),
    .ring_out_ready (hop_ready[3]),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_out[1]),
    .scan_out       (slice_scan_out[2])
  );

  tve_slice u_slice3 (
    .clk            (root_clk),
    .ring_clk       (root_ring_clk),
    .rst_n          (slice_rst_n[3]),
    .ring_rst_n     (slice_ring_rst_n[3]),
    .pt_valid       (slice_valid[3]),
    .pt_data        (lane_data[3]),
    .pt_ready       (lane_ready[3]),
    .bw_up_valid    (bw_up_valid[3]),
    .bw_up_data     (bw_up_data[3]),
    .bw_dn_valid    (bw_dn_valid[3]),
    .bw_dn_data     (bw_dn_data[3]),
    .bw_dn_limit   (bw_dn_limit[3]),
    .be_up_valid    (),
    .be_up_data     (),
    .be_dn_valid    (be_dn_valid[3]),
    .be_dn_data     (be_dn_data[3]),
    .be_dn_limit   (be_dn_limit[3]),
    .rec_valid      (slice_rec_valid[3]),
    .rec_data       (slice_rec_data[3]),
    .rec_ready      (slice_rec_ready[3]),
    .ring_in_valid  (hop_valid[3]),
    .ring_in_data   (hop_data[3]),
    .ring_in_ready  (hop_ready[3]),
    .ring_out_valid (hop_valid[4]),
    .ring_out_data  (hop_data[4]),
    .ring_out_ready (hop_ready[4]),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_out[2]),
    .scan_out       (slice_scan_out[3])
  );

  /* verilator lint_on PINCONNECTEMPTY */

  assign scan_out = slice_scan_out[3];

  // outer planes have no merge table
  assign bw_dn_valid[0] = 1'b0;
  assign bw_dn_data[0] = '0;
  assign bw_dn_limit[0] = 1'b0;
  assign be_dn_valid[3] = 1'b0;
  assign be_dn_data[3] = '0;
  assign be_dn_limit[3] = 1'b0;

  // boundary merge tables
  tve_merge u_merge0 (
    .clk            (root_clk),
    .rst_n          (top_rst_n),
    .west_up_valid  (be_up_valid[0]),
    .west_up_data   (be_up_data[0]),
    .west_dn_valid  (be_dn_valid[0]),
    .west_dn_data   (be_dn_data[0]),
    .west_dn_limit (be_dn_limit[0]),
    .east_up_valid  (bw_up_valid[1]),
    .east_up_data   (bw_up_data[1]),
    .east_dn_valid  (bw_dn_valid[1]),
    .east_dn_data   (bw_dn_data[1]),
    .east_dn_limit (bw_dn_limit[1])
  );

  tve_merge u_merge1 (
    .clk            (root_clk),
    .rst_n          (top_rst_n),
    .west_up_valid  (be_up_valid[1]),
    .west_up_data   (be_up_data[1]),
    .west_dn_valid  (be_dn_valid[1]),
    .west_dn_data   (be_dn_data[1]),
    .west_dn_limit (be_dn_limit[1]),
    .east_up_valid  (bw_up_valid[2]),
    .east_up_data   (bw_up_data[2]),
    .east_dn_valid  (bw_dn_valid[2]),
    .east_dn_data   (bw_dn_data[2]),
    .east_dn_limit (bw_dn_limit[2])
  );

  tve_merge u_merge2 (
    .clk            (root_clk),
    .rst_n          (top_rst_n),
    .west_up_valid  (be_up_valid[2]),
    .west_up_data   (be_up_data[2]),
    .west_dn_valid  (be_dn_valid[2]),
    .west_dn_data   (be_dn_data[2]),
    .west_dn_limit (be_dn_limit[2]),
    .east_up_valid  (bw_up_valid[3]),
    .east_up_data   (bw_up_data[3]),
    .east_dn_valid  (bw_dn_valid[3]),
    .east_dn_data   (bw_dn_data[3]),
    .east_dn_limit (bw_dn_limit[3])
  );

  // records
  tve_reorder u_reorder (
    .clk           (root_clk),
    .rst_n         (top_rst_n),
    .rec_valid     (slice_rec_valid),
    .rec_data      (slice_rec_data),
    .rec_ready     (slice_rec_ready),
    .out_valid     (beat_valid),
    .out_ready     (beat_ready),
    .out_frame_end (beat_frame_end),
    .out_parity    (beat_parity),
    .out_node      (beat_node),
    .out_segment   (beat_segment)
  );

  tve_egress u_egress (
    .clk          (root_clk),
    .rst_n        (top_rst_n),
    .port_rst_n   (port_rst_n),
    .in_valid     (beat_valid),
    .in_ready     (beat_ready),
    .in_frame_end (beat_frame_end),
    .in_parity    (beat_parity),
    .in_node      (beat_node),
    .in_segment   (beat_segment),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_ready    (rec_ready),
    .frames       (frames)
  );

  // configuration ring, hop 0 west and hop 5 east
  // the west station sees no packet while ring_rst_n is asserted
  assign ring_in_ready = west_in_ready & ring_port_rst_n;

  /* verilator lint_off PINCONNECTEMPTY */
  tve_ring_station #(.KIND(1)) u_west_station (
    .ring_clk    (root_ring_clk),
    .ring_rst_n  (top_ring_rst_n),
    .clk         (root_clk),
    .rst_n       (top_rst_n),
    .in_valid    (ring_in_valid & ring_port_rst_n),
    .in_data     (ring_in_data),
    .in_ready    (west_in_ready),
    .out_valid   (hop_valid[0]),
    .out_data    (hop_data[0]),
    .out_ready   (hop_ready[0]),
    .frame_log2  (),
    .edge_log2   (),
    .threshold   (),
    .vertex_bits (),
    .commit      (commit),
    .reloaded    (),
    .status      (8'd0)
  );

  tve_ring_station #(.KIND(2)) u_east_station (
    .ring_clk    (root_ring_clk),
    .ring_rst_n  (top_ring_rst_n),
    .clk         (root_clk),
    .rst_n       (top_rst_n),
    .in_valid    (hop_valid[4]),
    .in_data     (hop_data[4]),
    .in_ready    (hop_ready[4]),
    .out_valid   (ring_out_valid),
    .out_data    (ring_out_data),
    .out_ready   (ring_out_ready),
    .frame_log2  (),
    .edge_log2   (),
    .threshold   (),
    .vertex_bits (),
    .commit      (),
    .reloaded    (),
    .status      (frames)
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
