module tve_plane_sequencer
  import tve_pkg::*;
#(
  parameter bit EAST = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 slot_open,
  output logic                 up_valid,
  output logic [UP_BITS-1:0]   up_data,
  input  logic                 dn_valid,
  input  logic                 dn_limit,
  input  logic [DN_BITS-1:0]   dn_data,

  input  logic                 frame_started,
  input  logic                 current_frame,
  input  logic [2:0]           current_frame_log2,
  input  logic [2:0]           current_edge_log2,
  input  logic [1:0]           current_vertex_bits,
  input  logic [1:0]           current_strip,
  input  logic [18:0]          current_base,
  input  logic [9:0]           current_plane_base,
  input  logic [1:0]           current_offset,
  input  logic [KEY_BITS:0]    progress_next,

  input  logic                 oldest_active,
  input  logic [18:0]          oldest_position,
  input  logic                 other_active,
  input  logic [18:0]          other_position,

  input  logic                 mark_valid,
  input  logic [3:0]           mark_y,
  input  logic [3:0]           mark_z,
  input  logic [2:0]           mark_frame_log2,
  input  logic [1:0]           mark_offset,
  input  logic [3:0]           mark_included,

  output logic                 send_request,
  output logic                 send_y_enable,
  output logic                 send_z_enable,
  output logic                 send_y_parity,
  output logic                 send_z_parity,
  output logic [7:0]           send_y_index,
  output logic [7:0]           send_z_index,
  input  logic                 send_grant,
  input  logic                 send_capture,
  input  logic [1:0][33:0]     y_rdata,
  input  logic [1:0][33:0]     z_rdata,

  output logic                 return_request,
  output logic                 return_y_enable,
  output logic                 return_z_enable,
  output logic                 return_y_parity,
  output logic                 return_z_parity,
  output logic [7:0]           return_y_index,
  output logic [7:0]           return_z_index,
  output logic [3:0]           return_y_vertex,
  output logic [3:0]           return_z_vertex,
  input  logic                 return_grant,

  output logic                 sequence_valid,
  output logic                 sequence_frame,
  output logic                 sequence_done,
  output logic [9:0]           returned_next,
  output logic                 obligation_active,
  output logic [18:0]          obligation_position
);

  localparam logic [9:0] LIMIT_RESET = 10'd119;
  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam logic [QUEUE_BITS:0] OUTSTANDING_CAP = (QUEUE_BITS + 1)'(QUEUE_DEPTH);

  // frame of the sequence
  logic [2:0]  frame_log2;
  logic [2:0]  edge_log2;
  logic [1:0]  vertex_bits;
  logic [1:0]  strip;
  logic [18:0] base;
  logic [9:0]  plane_base;
  logic [1:0]  offset;
  logic        sequence_exchanged;

  logic [COORD_BITS-1:0] plane_x;
  logic [COORD_BITS-1:0] frame_max;
  logic [7:0]            last_cell;
  logic                  neighbour;
  logic                  exchanged;

  always_comb begin
    case (frame_log2)
      3'd2: plane_x = {4'd0, strip};
      3'd3: plane_x = {3'd0, strip, EAST};
      3'd4: plane_x = {2'd0, strip, EAST, EAST};
      3'd5: plane_x = {1'd0, strip, EAST, EAST, EAST};
      default: plane_x = {strip, EAST, EAST, EAST, EAST};
    endcase
    case (frame_log2)
      3'd2: frame_max = 6'd3;
      3'd3: frame_max = 6'd7;
      default: frame_max = 6'd15;
    endcase
    case (frame_log2)
      3'd2: last_cell = 8'd15;
      3'd3: last_cell = 8'd63;
      default: last_cell = 8'd255;
    endcase
    if (EAST) begin
      neighbour = current_strip != 2'd3;
      exchanged = current_frame_log2 <= 3'd3 || (current_frame_log2 == 3'd4 && current_strip != 2'd1);
    end else begin
      neighbour = current_strip != 2'd0;
      exchanged = current_frame_log2 <= 3'd3 || (current_frame_log2 == 3'd4 && current_strip != 2'd2);
    end
  end

  // y-edge and z-edge of a beat
  function automatic logic [17:0] beat_entries(
      input logic [2:0]            x,
      input logic [COORD_BITS-1:0] y,
      input logic [COORD_BITS-1:0] z,
      input logic                  beat,
      input logic [2:0]            frame,
      input logic [2:0]            index_base);
    logic [2:0]            first_z;
    logic [2:0]            first_y;
    logic [6:0]            y_key;
    logic [6:0]            z_key;
    logic                  vertex_x;
    first_z = (beat || z == 6'd0) ? z[2:0] : z[2:0] - 3'd1;
    first_y = (beat || y == 6'd0) ? y[2:0] : y[2:0] - 3'd1;
    y_key = local_key_low(x, y[2:0], first_z, frame);
    z_key = local_key_low(x, first_y, z[2:0], frame);
    vertex_x = x[0] ^ EAST;
    return {vertex_x ^ z[0] ^ beat, y_key[6:4] + index_base, y_key[3:0], EAST,
            vertex_x ^ y[0] ^ beat, z_key[6:4] + index_base, z_key[3:0], EAST};
  endfunction

  // slots of a beat
  function automatic logic [1:0] beat_slots(
      input logic [COORD_BITS-1:0] y,
      input logic [COORD_BITS-1:0] z,
      input logic                  beat,
      input logic [COORD_BITS-1:0] last);
    logic y_used;
    logic z_used;
    if (beat) begin
      y_used = z == last || (z[0] && z[1]);
      z_used = y == last || (y[0] && y[1]);
    end else begin
      y_used = z == 6'd0 || z[0] || z[1];
      z_used = y == 6'd0 || y[0] || y[1];
    end
    return {z_used, y_used};
  endfunction

  // live plane-edge map, two beats a cell
  // cells are counted without the gaps that round each frame's positions up to a multiple of 128,
  // so the live cells of two frames stay apart modulo 64
  logic [63:0][1:0] live;

  function automatic logic [5:0] live_index(input logic [7:0] place, input logic [1:0] frame_offset);
    return {place[5:4] + frame_offset, place[3:0]};
  endfunction

  // marks from the updates, applied one cell a cycle
  logic [1:0]       mark_step;
  logic [2:0][5:0]  mark_cell;
  logic [2:0][1:0]  mark_bits;
  logic [3:0]       mark_next_y;
  logic [3:0]       mark_next_z;
  logic [COORD_BITS-1:0] mark_last;
  logic             mark_y_wrap;
  logic             mark_z_wrap;
  logic [7:0]       mark_own;

  always_comb begin
    case (mark_frame_log2)
      3'd2: mark_last = 6'd3;
      3'd3: mark_last = 6'd7;
      default: mark_last = 6'd15;
    endcase
    mark_next_y = mark_y + 4'd1;
    mark_next_z = mark_z + 4'd1;
    mark_z_wrap = {2'd0, mark_z} == mark_last || mark_z[1:0] == 2'd3;
    mark_y_wrap = {2'd0, mark_y} == mark_last || mark_y[1:0] == 2'd3;
    mark_own = cell_key(mark_y, mark_z);
  end

  // walk over the cells of the plane
  logic [9:0]            limit;
  logic [8:0]            walk_cell;
  logic                  walk_half;
  logic                  walk_end;
  logic [COORD_BITS-1:0] walk_y;
  logic [COORD_BITS-1:0] walk_z;
  logic [5:0]            walk_slot;
  logic [1:0]            walk_live;
  logic                  walk_passed;
  logic                  walk_below;
  logic                  walk_within;
  logic [7:0]            walk_ahead;
  logic                  walk_near;
  logic [9:0]            walk_position;
  logic [9:0]            walk_margin;
  logic                  take_first;
  logic                  take_second;
  logic                  walk_move;
  logic [15:0]           walk_local_key;
  logic [1:0]            walk_first_slots;
  logic [1:0]            walk_second_slots;

  assign walk_y = {2'd0, walk_cell[6], walk_cell[4], walk_cell[2], walk_cell[0]};
  assign walk_z = {2'd0, walk_cell[7], walk_cell[5], walk_cell[3], walk_cell[1]};
  assign walk_slot = live_index(walk_cell[7:0], offset);
  assign walk_live = live[walk_slot];
  assign walk_position = plane_base + {walk_cell, walk_half};
  assign walk_margin = plane_base + {walk_cell, 1'b1} - limit;
  assign walk_passed = sequence_frame != current_frame
                       || {1'b0, morton_key(plane_x, walk_y, walk_z)} < progress_next;
  assign walk_below = walk_margin[9];
  assign walk_within = walk_margin[9] || !walk_margin[8];
  assign walk_first_slots = beat_slots(walk_y, walk_z, 1'b0, frame_max);
  assign walk_second_slots = beat_slots(walk_y, walk_z, 1'b1, frame_max);

  tve_edge_local_key u_walk_key (
    .local_x    (plane_x[3:0]),
    .node_y     (walk_y),
    .node_z     (walk_z),
    .frame_log2 (frame_log2),
    .local_key  (walk_local_key)
  );

  // candidate beat
  logic                  candidate_valid;
  logic                  candidate_y_used;
  logic                  candidate_z_used;
  logic [9:0]            candidate_order;
  logic [15:0]           candidate_key_local;
  logic [18:0]           candidate_position;
  logic                  candidate_placed;
  logic [17:0]           candidate_entries;
  logic                  candidate_checked;
  logic                  candidate_window;

  // send read in flight and send buffer
  logic                  flight_valid;
  logic [9:0]            flight_order;
  logic                  flight_y_used;
  logic                  flight_z_used;
  logic                  flight_y_parity;
  logic                  flight_z_parity;
  logic                  buffer_valid;
  logic [UP_BITS-1:0]    buffer_data;
  logic [QUEUE_BITS:0]   outstanding;
  logic [9:0]            reported;
  logic                  up_load;
  logic                  progress_load;
  logic [9:0]            unsent;
  logic [9:0]            unsent_margin;
  logic [9:0]            progress_position;
  logic                  candidate_free;

  // a beat held by the limit, its send read or its slot counts as unsent
  always_comb begin
    if (buffer_valid)
      unsent = buffer_data[9:0];
    else if (flight_valid)
      unsent = flight_order;
    else if (candidate_valid)
      unsent = candidate_order;
    else
      unsent = walk_position;
    unsent_margin = unsent - limit;
    progress_position = unsent_margin[9] ? unsent - 10'd1 : limit - 10'd1;
  end

  assign candidate_free = !candidate_valid || send_grant;
  assign take_first = !walk_half && walk_live[0];
  assign take_second = !take_first && walk_live[1];
  // places with no live edge are skipped up to 256 places past the limit, which keeps the walk
  // within range of a 10-bit compare with the limit
  // the walk also stops 64 cells past the obligation pointer, because the cell there reads the
  // map bit of the owed cell, which can still stand for a return on its way
  assign walk_move = sequence_valid && !walk_end && walk_passed && walk_near
                     && ((take_first || take_second) ? walk_below && candidate_free : walk_within);

  assign send_request = candidate_valid && candidate_checked && candidate_window
                        && !flight_valid && (!buffer_valid || up_load)
                        && outstanding < OUTSTANDING_CAP;
  assign send_y_enable = candidate_y_used;
  assign send_z_enable = candidate_z_used;
  assign send_y_parity = candidate_entries[17];
  assign send_y_index = candidate_entries[16:9];
  assign send_z_parity = candidate_entries[8];
  assign send_z_index = candidate_entries[7:0];
  assign up_load = buffer_valid && slot_open;
  assign progress_load = slot_open && !buffer_valid && sequence_valid && sequence_exchanged
                         && progress_position != reported;

  // up beat from the send read
  logic [1:0]         y_state;
  logic [1:0]         z_state;
  logic [26:0]        y_totals;
  logic [26:0]        z_totals;
  logic               y_open;
  logic               z_open;
  logic [UP_BITS-1:0] send_beat;

  always_comb begin
    y_state = flight_y_parity ? y_rdata[1][33:32] : y_rdata[0][33:32];
    z_state = flight_z_parity ? z_rdata[1][33:32] : z_rdata[0][33:32];
    y_totals = flight_y_parity ? y_rdata[1][26:0] : y_rdata[0][26:0];
    z_totals = flight_z_parity ? z_rdata[1][26:0] : z_rdata[0][26:0];
    y_open = flight_y_used && y_state == 2'b10;
    z_open = flight_z_used && z_state == 2'b10;
    send_beat = {z_open ? {z_totals[15:0], z_totals[26:16]} : 27'd0,
                 flight_z_used,
                 y_open ? {y_totals[15:0], y_totals[26:16]} : 27'd0,
                 flight_y_used,
                 vertex_bits,
                 edge_log2,
                 flight_order};
  end

  // returned vertices, queued until their write
  logic                  input_valid;
  logic [DN_BITS-1:0]    input_data;
  logic [QUEUE_DEPTH-1:0][DN_BITS-1:0] queue;
  logic [QUEUE_BITS:0]   queue_head;
  logic [QUEUE_BITS:0]   queue_tail;
  logic                  queue_pop;
  logic [DN_BITS-1:0]    queue_beat;
  logic [9:0]            queue_place;
  logic [COORD_BITS-1:0] queue_y;
  logic [COORD_BITS-1:0] queue_z;
  logic                  queue_beat_number;
  logic [17:0]           queue_entries;
  logic [5:0]            return_slot;
  logic                  return_beat;

  assign queue_pop = queue_head != queue_tail && (!return_request || return_grant);
  assign queue_beat = queue[queue_head[QUEUE_BITS-1:0]];
  assign queue_place = queue_beat[9:0] - plane_base;
  assign queue_y = {2'd0, queue_place[7], queue_place[5], queue_place[3], queue_place[1]};
  assign queue_z = {2'd0, queue_place[8], queue_place[6], queue_place[4], queue_place[2]};
  assign queue_beat_number = queue_place[0];
  assign queue_entries = beat_entries(plane_x[2:0], queue_y, queue_z, queue_beat_number, frame_log2,
                                      base[6:4]);

  // oldest position not yet returned
  logic [8:0]            owed_cell;
  logic                  owed_end;
  logic [7:0]            owed_last;
  logic [COORD_BITS-1:0] owed_y;
  logic [COORD_BITS-1:0] owed_z;
  logic [7:0]            owed_key_cell;
  logic [1:0]            owed_live;
  logic                  owed_passed;
  logic [15:0]           owed_local_key;

  assign owed_last = owed_cell[7:0] ^ last_cell;
  assign owed_key_cell = owed_end ? last_cell : owed_cell[7:0];
  assign owed_y = {2'd0, owed_key_cell[6], owed_key_cell[4], owed_key_cell[2], owed_key_cell[0]};
  assign owed_z = {2'd0, owed_key_cell[7], owed_key_cell[5], owed_key_cell[3], owed_key_cell[1]};
  assign owed_live = live[live_index(owed_cell[7:0], offset)];
  // every cell below the walk has been passed
  assign owed_passed = walk_end || owed_cell < walk_cell;

  assign walk_ahead = walk_cell[7:0] - owed_cell[7:0];
  assign walk_near = walk_ahead[7:6] == 2'd0;

  tve_edge_local_key u_owed_key (
    .local_x    (plane_x[3:0]),
    .node_y     (owed_y),
    .node_z     (owed_z),
    .frame_log2 (frame_log2),
    .local_key  (owed_local_key)
  );

  assign obligation_active = sequence_valid && !sequence_done;

  // map updates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_step <= 2'd0;
      mark_cell <= '0;
      mark_bits <= '0;
    end else begin
      if (mark_valid) begin
        mark_step <= 2'd3;
        mark_cell[0] <= live_index(mark_own, mark_offset);
        mark_bits[0] <= {(mark_included[1] && mark_z_wrap) || (mark_included[3] && mark_y_wrap),
                         mark_included[0] || mark_included[2]};
        mark_cell[1] <= live_index(cell_key(mark_y, mark_next_z), mark_offset);
        mark_bits[1] <= {1'b0, mark_included[1] && !mark_z_wrap};
        mark_cell[2] <= live_index(cell_key(mark_next_y, mark_z), mark_offset);
        mark_bits[2] <= {1'b0, mark_included[3] && !mark_y_wrap};
      end else if (mark_step != 2'd0) begin
        mark_step <= mark_step - 2'd1;
        mark_cell[1:0] <= mark_cell[2:1];
        mark_bits[1:0] <= mark_bits[2:1];
      end
    end
  end

  for (genvar place = 0; place < 64; place++) begin : g_live
    for (genvar beat = 0; beat < 2; beat++) begin : g_beat
      always_ff @(posedge clk) begin
        if (!rst_n)
          live[place][beat] <= 1'b0;
        else if (mark_step != 2'd0 && mark_cell[0] == 6'(place) && mark_bits[0][beat])
          live[place][beat] <= 1'b1;
        else if (return_grant && return_slot == 6'(place) && return_beat == 1'(beat))
          live[place][beat] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_valid <= 1'b0;
      sequence_frame <= 1'b0;
      sequence_done <= 1'b0;
      sequence_exchanged <= 1'b0;
      frame_log2 <= 3'd2;
      edge_log2 <= 3'd0;
      vertex_bits <= 2'd0;
      strip <= 2'd0;
      base <= 19'd0;
      plane_base <= 10'd0;
      offset <= 2'd0;
      walk_cell <= 9'd0;
      walk_half <= 1'b0;
      walk_end <= 1'b0;
      candidate_valid <= 1'b0;
      candidate_y_used <= 1'b0;
      candidate_z_used <= 1'b0;
      candidate_order <= 10'd0;
      candidate_key_local <= 16'd0;
      candidate_position <= 19'd0;
      candidate_placed <= 1'b0;
      candidate_entries <= 18'd0;
      candidate_checked <= 1'b0;
      candidate_window <= 1'b0;
      flight_valid <= 1'b0;
      flight_order <= 10'd0;
      flight_y_used <= 1'b0;
      flight_z_used <= 1'b0;
      flight_y_parity <= 1'b0;
      flight_z_parity <= 1'b0;
      buffer_valid <= 1'b0;
      buffer_data <= '0;
      outstanding <= '0;
      limit <= LIMIT_RESET;
      reported <= 10'h3ff;
      up_valid <= 1'b0;
      up_data <= '0;
      returned_next <= 10'd0;
      owed_cell <= 9'd0;
      owed_end <= 1'b0;
      obligation_position <= 19'd0;
      input_valid <= 1'b0;
      input_data <= '0;
      queue <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      return_request <= 1'b0;
      return_y_enable <= 1'b0;
      return_z_enable <= 1'b0;
      return_y_parity <= 1'b0;
      return_z_parity <= 1'b0;
      return_y_index <= 8'd0;
      return_z_index <= 8'd0;
      return_y_vertex <= 4'd0;
      return_z_vertex <= 4'd0;
      return_slot <= 6'd0;
      return_beat <= 1'b0;
    end else begin
      // next frame once this one is done
      if (frame_started && (!sequence_valid || (sequence_done && sequence_frame != current_frame))) begin
        sequence_valid <= 1'b1;
        sequence_frame <= current_frame;
        sequence_done <= !(neighbour && exchanged);
        sequence_exchanged <= neighbour && exchanged;
        frame_log2 <= current_frame_log2;
        edge_log2 <= current_edge_log2;
        vertex_bits <= current_vertex_bits;
        strip <= current_strip;
        base <= current_base;
        plane_base <= current_plane_base;
        offset <= current_offset;
        walk_cell <= 9'd0;
        walk_half <= 1'b0;
        walk_end <= !(neighbour && exchanged);
        owed_cell <= 9'd0;
        owed_end <= !(neighbour && exchanged);
        returned_next <= 10'd0;
        obligation_position <= current_base;
      end else begin
        if (sequence_valid && !sequence_done && walk_end && owed_end && !candidate_valid
            && !flight_valid && !buffer_valid && reported == plane_base + {1'b0, last_cell, 1'b1})
          sequence_done <= 1'b1;

        // oldest unreturned position and its local position
        // the oldest unreturned place never passes the walk, so the cells of the next frame,
        // which share the map, cannot be taken for unexamined cells of this one
        if (sequence_valid && !owed_end && owed_passed && owed_live == 2'b00) begin
          owed_cell <= owed_cell + 9'd1;
          if (owed_last == 8'd0)
            owed_end <= 1'b1;
        end
        returned_next <= {owed_cell, owed_passed && !owed_live[0] && !owed_end};
        obligation_position <= base + {3'd0, owed_local_key};
      end

      // walk, places with no live edge are skipped
      if (walk_move) begin
        if (take_first && walk_live[1]) begin
          walk_half <= 1'b1;
        end else begin
          walk_half <= 1'b0;
          walk_cell <= walk_cell + 9'd1;
          if (walk_cell[7:0] == last_cell)
            walk_end <= 1'b1;
        end
        if (take_first || take_second) begin
          candidate_valid <= 1'b1;
          candidate_y_used <= take_second ? walk_second_slots[0] : walk_first_slots[0];
          candidate_z_used <= take_second ? walk_second_slots[1] : walk_first_slots[1];
          candidate_order <= plane_base + {walk_cell, take_second};
          candidate_key_local <= walk_local_key;
          candidate_entries <= beat_entries(plane_x[2:0], walk_y, walk_z, take_second, frame_log2,
                                            base[6:4]);
        end else if (send_grant) begin
          candidate_valid <= 1'b0;
        end
      end else if (send_grant) begin
        candidate_valid <= 1'b0;
      end

      // send checks on the candidate of the previous cycle
      candidate_position <= base + {3'd0, candidate_key_local};
      candidate_placed <= candidate_valid && !send_grant;
      candidate_checked <= candidate_placed && candidate_valid && !send_grant;
      candidate_window <= in_window(candidate_position, obligation_position)
                          && (!oldest_active || in_window(candidate_position, oldest_position))
                          && (!other_active || in_window(candidate_position, other_position));

      if (send_grant) begin
        flight_valid <= 1'b1;
        flight_order <= candidate_order;
        flight_y_used <= candidate_y_used;
        flight_z_used <= candidate_z_used;
        flight_y_parity <= candidate_entries[17];
        flight_z_parity <= candidate_entries[8];
      end else if (send_capture) begin
        flight_valid <= 1'b0;
      end

      // up register, loaded in the slot of this side
      if (send_capture) begin
        buffer_valid <= 1'b1;
        buffer_data <= send_beat;
      end else if (up_load) begin
        buffer_valid <= 1'b0;
      end
      up_valid <= up_load || progress_load;
      up_data <= up_load ? buffer_data : UP_BITS'(progress_position);
      if (up_load)
        reported <= buffer_data[9:0];
      else if (progress_load)
        reported <= progress_position;

      outstanding <= outstanding + (QUEUE_BITS + 1)'(send_grant) - (QUEUE_BITS + 1)'(return_grant);
      if (dn_limit)
        limit <= dn_data[9:0];

      // returned vertices, queued until their write
      input_valid <= dn_valid;
      input_data <= dn_data;
      if (input_valid) begin
        queue[queue_tail[QUEUE_BITS-1:0]] <= input_data;
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop)
        queue_head <= queue_head + 1'b1;

      if (queue_pop) begin
        return_request <= 1'b1;
        return_y_enable <= queue_beat[10];
        return_z_enable <= queue_beat[15];
        return_y_vertex <= {queue_beat[11], queue_beat[14:12]};
        return_z_vertex <= {queue_beat[16], queue_beat[19:17]};
        return_y_parity <= queue_entries[17];
        return_y_index <= queue_entries[16:9];
        return_z_parity <= queue_entries[8];
        return_z_index <= queue_entries[7:0];
        return_slot <= live_index(queue_place[8:1], offset);
        return_beat <= queue_place[0];
      end else if (return_grant) begin
        return_request <= 1'b0;
      end
    end
  end

endmodule
