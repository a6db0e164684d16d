module tve_lane_in
  import tve_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  pt_valid,
  input  logic [LANE_BITS-1:0]  pt_data,
  output logic                  pt_ready,

  input  logic [2:0]            shadow_frame_log2,
  input  logic [2:0]            shadow_edge_log2,
  input  logic [1:0]            shadow_threshold,
  input  logic [1:0]            shadow_vertex_bits,
  input  logic                  reloaded,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [COORD_BITS-1:0] out_x,
  output logic [COORD_BITS-1:0] out_y,
  output logic [COORD_BITS-1:0] out_z,
  output logic [OFFSET_BITS-1:0] out_ox,
  output logic [OFFSET_BITS-1:0] out_oy,
  output logic [OFFSET_BITS-1:0] out_oz,
  output logic                  out_point,
  output logic                  out_start,
  output logic                  out_close_before,
  output logic                  out_close_after,
  output logic                  out_frame_end,
  output logic [2:0]            out_frame_log2,
  output logic [2:0]            out_edge_log2,
  output logic [1:0]            out_threshold,
  output logic [1:0]            out_vertex_bits,

  output logic                  order_error
);

  localparam int BEAT_BITS = LANE_SWITCH + 1;

  // configuration after rst_n
  localparam logic [2:0] RESET_FRAME_LOG2 = 3'd2;
  localparam logic [2:0] RESET_EDGE_LOG2 = 3'd3;
  localparam logic [1:0] RESET_THRESHOLD = 2'd1;
  localparam logic [1:0] RESET_VERTEX_BITS = 2'd2;

  logic [1:0]           entry_valid;
  logic [BEAT_BITS-1:0] entry_data [2];
  logic [1:0]           entry_valid_next;

  logic [2:0]           active_frame_log2;
  logic [2:0]           active_edge_log2;
  logic [1:0]           active_threshold;
  logic [1:0]           active_vertex_bits;

  logic                 node_open;
  logic                 frame_started;
  logic [KEY_BITS-1:0]  previous_key;
  logic [1:0]           frame_strip;

  logic                 take;
  logic                 beat_present;
  logic                 hold;
  logic                 advance;
  logic [BEAT_BITS-1:0] beat;

  logic [COORD_BITS-1:0] beat_x;
  logic [COORD_BITS-1:0] beat_y;
  logic [COORD_BITS-1:0] beat_z;
  logic                 beat_first;
  logic                 beat_last;
  logic                 beat_frame_end;
  logic                 beat_point_valid;
  logic                 beat_switch;

  logic [2:0]           beat_frame_log2;
  logic [2:0]           beat_edge_log2;
  logic [1:0]           beat_threshold;
  logic [1:0]           beat_vertex_bits;

  logic [KEY_BITS-1:0]  beat_key;
  logic [1:0]           beat_strip;
  logic                 bad_first;
  logic                 bad_continue;
  logic                 drop;
  logic                 point;
  logic                 start;
  logic                 close_after;

  // lane input entries
  // The ready is a register, so the lane takes a beat in every cycle that it was high and
  // holds up to two: the one that arrives as the ready falls, and one waiting to advance. A
  // beat meets an empty lane at the decode directly. The ready also falls for a cycle when a
  // beat taken at the edge leaves one held, so that under steady traffic the lane empties
  // again after a stall and later beats do not carry an extra cycle. A marked beat waits at
  // the head until the shadow copy has been reloaded after rst_n, and the beats behind it
  // wait too.
  assign take = pt_valid & pt_ready;
  assign beat_present = entry_valid[0] | take;
  assign beat = entry_valid[0] ? entry_data[0] : pt_data[BEAT_BITS-1:0];
  assign hold = beat_switch & ~reloaded;
  assign advance = beat_present & ~hold & (~out_valid | out_ready);

  always_comb begin
    entry_valid_next = entry_valid;
    if (advance && entry_valid[0]) begin
      entry_valid_next = {1'b0, entry_valid[1] | take};
    end else if (take && !advance) begin
      entry_valid_next = {entry_valid[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_data[0] <= '0;
      entry_data[1] <= '0;
      pt_ready <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      pt_ready <= ~entry_valid_next[1] & ~(entry_valid_next[0] & take);
      if (advance && entry_valid[0]) begin
        entry_data[0] <= entry_valid[1] ? entry_data[1] : pt_data[BEAT_BITS-1:0];
      end else if (take && !advance && !entry_valid[0]) begin
        entry_data[0] <= pt_data[BEAT_BITS-1:0];
      end
      if (take && !advance && entry_valid[0]) begin
        entry_data[1] <= pt_data[BEAT_BITS-1:0];
      end
    end
  end

  // beat decode
  assign beat_x = beat[5:0];
  assign beat_y = beat[11:6];
  assign beat_z = beat[17:12];
  assign beat_first = beat[LANE_FIRST];
  assign beat_last = beat[LANE_LAST];
  assign beat_frame_end = beat[LANE_FRAME_END];
  assign beat_point_valid = beat[LANE_POINT_VALID];
  assign beat_switch = beat[LANE_SWITCH];

  assign beat_frame_log2 = beat_switch ? shadow_frame_log2 : active_frame_log2;
  assign beat_edge_log2 = beat_switch ? shadow_edge_log2 : active_edge_log2;
  assign beat_threshold = beat_switch ? shadow_threshold : active_threshold;
  assign beat_vertex_bits = beat_switch ? shadow_vertex_bits : active_vertex_bits;

  assign beat_key = morton_key(beat_x, beat_y, beat_z);

  assign beat_strip = beat_frame_log2 == 3'd6 ? beat_x[5:4]
                    : beat_frame_log2 == 3'd5 ? beat_x[4:3]
                    : beat_frame_log2 == 3'd4 ? beat_x[3:2]
                    : beat_frame_log2 == 3'd3 ? beat_x[2:1]
                    : beat_x[1:0];

  // order check
  assign bad_first = frame_started & ((beat_key <= previous_key) | (beat_strip != frame_strip));
  assign bad_continue = ~node_open | (beat_key != previous_key);
  assign drop = beat_point_valid & (beat_first ? bad_first : bad_continue);
  assign point = beat_point_valid & ~drop;
  assign start = point & beat_first;
  assign close_after = (point & beat_last) | (beat_frame_end & (start | node_open));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_open <= 1'b0;
      frame_started <= 1'b0;
      previous_key <= '0;
      frame_strip <= '0;
      order_error <= 1'b0;
    end else if (advance) begin
      if (start) begin
        previous_key <= beat_key;
      end
      if (start && !frame_started) begin
        frame_strip <= beat_strip;
      end
      frame_started <= ~beat_frame_end & (frame_started | start);
      node_open <= ~close_after & (node_open | start);
      if (drop) begin
        order_error <= 1'b1;
      end
    end
  end

  // active configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_frame_log2 <= RESET_FRAME_LOG2;
      active_edge_log2 <= RESET_EDGE_LOG2;
      active_threshold <= RESET_THRESHOLD;
      active_vertex_bits <= RESET_VERTEX_BITS;
    end else if (advance && beat_switch) begin
      active_frame_log2 <= shadow_frame_log2;
      active_edge_log2 <= shadow_edge_log2;
      active_threshold <= shadow_threshold;
      active_vertex_bits <= shadow_vertex_bits;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_x <= '0;
      out_y <= '0;
      out_z <= '0;
      out_ox <= '0;
      out_oy <= '0;
      out_oz <= '0;
      out_point <= 1'b0;
      out_start <= 1'b0;
      out_close_before <= 1'b0;
      out_close_after <= 1'b0;
      out_frame_end <= 1'b0;
      out_frame_log2 <= '0;
      out_edge_log2 <= '0;
      out_threshold <= '0;
      out_vertex_bits <= '0;
    end else if (advance) begin
      out_valid <= point | beat_frame_end;
      out_x <= beat_x;
      out_y <= beat_y;
      out_z <= beat_z;
      out_ox <= beat[22:18];
      out_oy <= beat[27:23];
      out_oz <= beat[32:28];
      out_point <= point;
      out_start <= start;
      out_close_before <= start & node_open;
      out_close_after <= close_after;
      out_frame_end <= beat_frame_end;
      out_frame_log2 <= beat_frame_log2;
      out_edge_log2 <= beat_edge_log2;
      out_threshold <= beat_threshold;
      out_vertex_bits <= beat_vertex_bits;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

endmodule
