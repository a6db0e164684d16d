module tve_rec_out
  import tve_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        node_valid,
  output logic                        node_ready,
  input  logic [COORD_BITS-1:0]       node_x,
  input  logic [COORD_BITS-1:0]       node_y,
  input  logic [COORD_BITS-1:0]       node_z,
  input  logic                        node_frame,
  input  logic [POINT_COUNT_BITS-1:0] node_point_count,
  input  logic                        node_has_vertices,
  input  logic [2:0][4:0]             node_residual,
  input  logic [11:0]                 node_present,
  input  logic [11:0][2:0]            node_vertex,
  input  logic                        node_pending,

  input  logic                        marker_valid,
  input  logic                        marker_frame,
  input  logic [KEY_BITS-1:0]         marker_bound,
  input  logic                        marker_frame_end,
  input  logic                        marker_current,

  output logic [1:0]                  closed_frames,
  output logic                        rec_valid,
  output logic [REC_BITS-1:0]         rec_data,
  input  logic                        rec_ready
);

  logic                  segment_valid;
  logic                  segment_frame;
  logic [47:0]           segment_edges;
  logic                  sent_valid;
  logic                  sent_frame;
  logic [KEY_BITS-1:0]   sent_bound;
  logic                  sent_frame_end;

  logic                  end_used;
  logic                  end_shown;
  logic                  end_seen;
  logic                  open_frame;
  logic                  node_in_frame;
  logic                  idle;
  logic                  end_by_node;
  logic                  end_by_marker;
  logic                  load_end;
  logic                  output_free;
  logic                  load_segment;
  logic                  load_node;
  logic                  load_marker;
  logic                  marker_changed;
  logic [47:0]           edges;

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      edges[4*i +: 4] = {node_present[i], node_vertex[i]};
    end
  end

  assign marker_changed = (marker_valid != sent_valid) | (marker_frame != sent_frame)
                        | (marker_bound != sent_bound) | (marker_frame_end != sent_frame_end);

  // node record, then its segment record, markers only when no node is on its way
  assign output_free = ~rec_valid | rec_ready;
  assign load_segment = output_free & segment_valid;
  assign node_in_frame = node_frame == open_frame;
  assign idle = ~node_valid & ~node_pending;

  // the edge table shows a frame end only until its next frame starts, and not at all when
  // the next frame starts while a node of the frame is pending, so a frame end is also
  // inferred from a node of the next frame, or from a marker of the next frame that has a
  // bound, a frame end, or shows the edge table's current frame with no earlier node pending
  assign end_by_node = node_valid & ~node_in_frame;
  assign end_shown = (marker_frame == open_frame) ? marker_frame_end
                                                  : (marker_valid | marker_frame_end | marker_current)
                                                    & ~end_used;
  assign end_by_marker = idle & (end_shown | end_seen);
  assign node_ready = output_free & ~segment_valid & node_in_frame;
  assign load_end = output_free & ~segment_valid & (end_by_node | end_by_marker);
  assign load_node = node_ready & node_valid;
  assign load_marker = output_free & ~segment_valid & idle & ~end_by_marker & (marker_frame == open_frame)
                     & marker_valid & marker_changed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_data <= '0;
    end else if (load_segment) begin
      rec_valid <= 1'b1;
      rec_data <= {REC_SEGMENT, 11'd0, segment_frame, 2'd0, segment_edges};
    end else if (load_node) begin
      rec_valid <= 1'b1;
      rec_data <= {REC_NODE, 11'd0, node_frame, node_point_count, node_has_vertices,
                   node_residual[2], node_residual[1], node_residual[0], node_z, node_y, node_x};
    end else if (load_end) begin
      rec_valid <= 1'b1;
      rec_data <= {REC_MARKER, 11'd0, open_frame, 30'd0, 1'b0, 1'b1, KEY_BITS'(0)};
    end else if (load_marker) begin
      rec_valid <= 1'b1;
      rec_data <= {REC_MARKER, 11'd0, marker_frame, 30'd0, 1'b1, 1'b0, marker_bound};
    end else if (rec_ready) begin
      rec_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_valid <= 1'b0;
      segment_frame <= 1'b0;
      segment_edges <= '0;
    end else if (load_node) begin
      segment_valid <= 1'b1;
      segment_frame <= node_frame;
      segment_edges <= edges;
    end else if (load_segment) begin
      segment_valid <= 1'b0;
    end
  end

  // frame whose end is owed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_frame <= 1'b0;
      closed_frames <= 2'd0;
    end else if (load_end) begin
      open_frame <= ~open_frame;
      closed_frames <= closed_frames + 2'd1;
    end
  end

  // the frame-end marker just used stays visible until the next frame starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_used <= 1'b0;
    end else if (load_end & ~end_by_node & (marker_frame == open_frame)) begin
      end_used <= 1'b1;
    end else if (~(marker_frame_end & (marker_frame != open_frame))) begin
      end_used <= 1'b0;
    end
  end

  // a frame end shown while the output is held or a node is on its way is kept, because the
  // next frame's first event can hide it before it is sent; one flag is enough, since the edge
  // table starts no later frame until closed_frames counts this end, and its marker follows
  // that count at least two cycles late
  always_ff @(posedge clk) begin
    if (!rst_n)
      end_seen <= 1'b0;
    else
      end_seen <= ~load_end & (end_seen | end_shown);
  end

  // last marker sent
  // a frame end forgets it, as the reorder fifo drops its bound then and the frame after
  // next, of the same parity, may open on the same marker
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_valid <= 1'b0;
      sent_frame <= 1'b0;
      sent_bound <= '0;
      sent_frame_end <= 1'b0;
    end else if (load_marker) begin
      sent_valid <= marker_valid;
      sent_frame <= marker_frame;
      sent_bound <= marker_bound;
      sent_frame_end <= marker_frame_end;
    end else if (load_end) begin
      sent_valid <= 1'b0;
    end
  end

endmodule
