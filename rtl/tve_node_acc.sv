module tve_node_acc
  import tve_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [COORD_BITS-1:0]  in_x,
  input  logic [COORD_BITS-1:0]  in_y,
  input  logic [COORD_BITS-1:0]  in_z,
  input  logic [OFFSET_BITS-1:0] in_ox,
  input  logic [OFFSET_BITS-1:0] in_oy,
  input  logic [OFFSET_BITS-1:0] in_oz,
  input  logic [11:0]            in_near,
  input  logic                   in_point,
  input  logic                   in_start,
  input  logic                   in_close_before,
  input  logic                   in_close_after,
  input  logic                   in_frame_end,
  input  logic [2:0]             in_frame_log2,
  input  logic [2:0]             in_edge_log2,
  input  logic [1:0]             in_vertex_bits,

  output logic                   ev_valid,
  input  logic                   ev_ready,
  output logic [1:0]             ev_kind,
  output logic [COORD_BITS-1:0]  ev_x,
  output logic [COORD_BITS-1:0]  ev_y,
  output logic [COORD_BITS-1:0]  ev_z,
  output logic                   ev_frame,
  output logic [2:0]             ev_frame_log2,
  output logic [2:0]             ev_edge_log2,
  output logic [1:0]             ev_vertex_bits,
  output logic [11:0][NODE_COUNT_BITS-1:0] ev_count,
  output logic [11:0][NODE_SUM_BITS-1:0]   ev_sum,
  output logic [POINT_COUNT_BITS-1:0]      ev_point_count,
  output logic [POINT_SUM_BITS-1:0]        ev_point_sum_x,
  output logic [POINT_SUM_BITS-1:0]        ev_point_sum_y,
  output logic [POINT_SUM_BITS-1:0]        ev_point_sum_z
);

  localparam logic [1:0] EVENT_NODE = 2'd0;
  localparam logic [1:0] EVENT_PROGRESS = 2'd1;
  localparam logic [1:0] EVENT_FRAME_END = 2'd2;
  localparam int QUEUE_DEPTH = 4;

  // open node
  logic [11:0][NODE_COUNT_BITS-1:0] node_count;
  logic [11:0][NODE_SUM_BITS-1:0]   node_sum;
  logic [POINT_COUNT_BITS-1:0]      node_points;
  logic [2:0][POINT_SUM_BITS-1:0]   node_offset_sum;
  logic [COORD_BITS-1:0]            node_x;
  logic [COORD_BITS-1:0]            node_y;
  logic [COORD_BITS-1:0]            node_z;

  logic [11:0][NODE_COUNT_BITS-1:0] next_count;
  logic [11:0][NODE_SUM_BITS-1:0]   next_sum;
  logic [POINT_COUNT_BITS-1:0]      next_points;
  logic [2:0][POINT_SUM_BITS-1:0]   next_offset_sum;
  logic [2:0][OFFSET_BITS-1:0]      offset;
  logic                             point_added;

  // event queue
  logic [QUEUE_DEPTH-1:0][1:0]             queue_kind;
  logic [QUEUE_DEPTH-1:0][3*COORD_BITS-1:0] queue_position;
  logic [QUEUE_DEPTH-1:0]                  queue_frame;
  logic [QUEUE_DEPTH-1:0][7:0]             queue_config;
  logic [1:0]                              write_pointer;
  logic [1:0]                              read_pointer;
  logic [2:0]                              queue_used;
  logic                                    queue_space;
  logic                                    queue_two;

  logic                             held_busy;
  logic                             frame_parity;
  logic                             before_done;
  logic                             point_done;
  logic                             after_done;

  logic                             want_before;
  logic                             want_point;
  logic                             want_after;
  logic                             do_before;
  logic                             do_point;
  logic                             do_after;
  logic                             do_frame_end;
  logic                             fire;
  logic                             fired;
  logic                             finish;
  logic                             push;
  logic                             push_end;
  logic [1:0]                       push_kind;
  logic [3*COORD_BITS-1:0]          push_position;
  logic                             hand_over;
  logic                             pop;

  // point contribution
  assign offset = {in_oz, in_oy, in_ox};
  assign point_added = node_points != {POINT_COUNT_BITS{1'b1}};

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      if (in_near[i] && node_count[i] != {NODE_COUNT_BITS{1'b1}}) begin
        next_count[i] = node_count[i] + 1'b1;
        next_sum[i] = node_sum[i] + NODE_SUM_BITS'(offset[i/4]);
      end else begin
        next_count[i] = node_count[i];
        next_sum[i] = node_sum[i];
      end
    end
    for (int a = 0; a < 3; a++) begin
      if (point_added) begin
        next_offset_sum[a] = node_offset_sum[a] + POINT_SUM_BITS'(offset[a]);
      end else begin
        next_offset_sum[a] = node_offset_sum[a];
      end
    end
    next_points = node_points + POINT_COUNT_BITS'(point_added);
  end

  // beat steps, one event a cycle
  // A beat that needs several events stays at the input for one cycle each. The held node is
  // overwritten only after the edge table has taken its node event.
  assign want_before = in_close_before & ~before_done;
  assign want_point = in_point & ~point_done;
  assign want_after = in_close_after & ~after_done;
  assign queue_space = queue_used != 3'(QUEUE_DEPTH);
  assign queue_two = queue_used < 3'(QUEUE_DEPTH - 1);

  always_comb begin
    do_before = 1'b0;
    do_point = 1'b0;
    do_after = 1'b0;
    do_frame_end = 1'b0;
    fire = 1'b1;
    finish = 1'b1;
    push = 1'b0;
    push_end = 1'b0;
    push_kind = EVENT_NODE;
    push_position = {node_z, node_y, node_x};
    if (want_before) begin
      do_before = 1'b1;
      fire = queue_space & ~held_busy;
      finish = 1'b0;
      push = 1'b1;
    end else if (want_point && in_start) begin
      do_point = 1'b1;
      fire = queue_space;
      finish = ~want_after;
      push = 1'b1;
      push_kind = EVENT_PROGRESS;
      push_position = {in_z, in_y, in_x};
    end else if (want_point && want_after && in_frame_end && queue_two && !held_busy) begin
      // the last point of a frame closes its node and the frame in one cycle, or the lane
      // would lose a cycle at every frame end
      do_point = 1'b1;
      do_after = 1'b1;
      do_frame_end = 1'b1;
      push = 1'b1;
      push_end = 1'b1;
    end else if (want_point) begin
      do_point = 1'b1;
      do_after = want_after;
      fire = ~want_after | (queue_space & ~held_busy);
      finish = ~in_frame_end;
      push = want_after;
    end else if (want_after) begin
      do_after = 1'b1;
      fire = queue_space & ~held_busy;
      finish = ~in_frame_end;
      push = 1'b1;
    end else if (in_frame_end) begin
      do_frame_end = 1'b1;
      fire = queue_space;
      push = 1'b1;
      push_kind = EVENT_FRAME_END;
      push_position = {in_z, in_y, in_x};
    end
  end

  assign in_ready = fire & finish;
  assign fired = in_valid & fire;
  assign hand_over = fired & (do_before | do_after);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      before_done <= 1'b0;
      point_done <= 1'b0;
      after_done <= 1'b0;
    end else if (fired) begin
      before_done <= ~finish & (before_done | do_before);
      point_done <= ~finish & (point_done | do_point);
      after_done <= ~finish & (after_done | do_after);
    end
  end

  // accumulators of the open node
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_count <= '0;
      node_sum <= '0;
      node_points <= '0;
      node_offset_sum <= '0;
    end else if (fired) begin
      if (do_before || do_after) begin
        node_count <= '0;
        node_sum <= '0;
        node_points <= '0;
        node_offset_sum <= '0;
      end else if (do_point) begin
        node_count <= next_count;
        node_sum <= next_sum;
        node_points <= next_points;
        node_offset_sum <= next_offset_sum;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_x <= '0;
      node_y <= '0;
      node_z <= '0;
    end else if (fired && do_point && in_start) begin
      node_x <= in_x;
      node_y <= in_y;
      node_z <= in_z;
    end
  end

  // node handed to the edge table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_count <= '0;
      ev_sum <= '0;
      ev_point_count <= '0;
      ev_point_sum_x <= '0;
      ev_point_sum_y <= '0;
      ev_point_sum_z <= '0;
    end else if (hand_over && do_point) begin
      ev_count <= next_count;
      ev_sum <= next_sum;
      ev_point_count <= next_points;
      ev_point_sum_x <= next_offset_sum[0];
      ev_point_sum_y <= next_offset_sum[1];
      ev_point_sum_z <= next_offset_sum[2];
    end else if (hand_over) begin
      ev_count <= node_count;
      ev_sum <= node_sum;
      ev_point_count <= node_points;
      ev_point_sum_x <= node_offset_sum[0];
      ev_point_sum_y <= node_offset_sum[1];
      ev_point_sum_z <= node_offset_sum[2];
    end
  end

  // event queue
  assign pop = ev_valid & ev_ready;
  assign ev_valid = queue_used != 3'd0;
  assign ev_kind = queue_kind[read_pointer];
  assign {ev_z, ev_y, ev_x} = queue_position[read_pointer];
  assign ev_frame = queue_frame[read_pointer];
  assign {ev_frame_log2, ev_edge_log2, ev_vertex_bits} = queue_config[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_kind <= '0;
      queue_position <= '0;
      queue_frame <= '0;
      queue_config <= '0;
      write_pointer <= '0;
    end else if (fired && push) begin
      queue_kind[write_pointer] <= push_kind;
      queue_position[write_pointer] <= push_position;
      queue_frame[write_pointer] <= frame_parity;
      queue_config[write_pointer] <= {in_frame_log2, in_edge_log2, in_vertex_bits};
      if (push_end) begin
        queue_kind[write_pointer + 1'b1] <= EVENT_FRAME_END;
        queue_position[write_pointer + 1'b1] <= {in_z, in_y, in_x};
        queue_frame[write_pointer + 1'b1] <= frame_parity;
        queue_config[write_pointer + 1'b1] <= {in_frame_log2, in_edge_log2, in_vertex_bits};
      end
      write_pointer <= write_pointer + 1'b1 + 2'(push_end);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      queue_used <= '0;
      held_busy <= 1'b0;
      frame_parity <= 1'b0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      queue_used <= queue_used + {2'd0, fired & push} + {2'd0, fired & push_end} - {2'd0, pop};
      if (hand_over) begin
        held_busy <= 1'b1;
      end else if (pop && ev_kind == EVENT_NODE) begin
        held_busy <= 1'b0;
      end
      if (fired && do_frame_end) begin
        frame_parity <= ~frame_parity;
      end
    end
  end

endmodule
