module tve_plane_sequencer
  import tve_pkg::*;
#(
  parameter bit EAST = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 slot_open,
  input  logic                 dn_credit,
  output logic                 up_valid,
  output logic [UP_BITS-1:0]   up_data,
  input  logic                 dn_valid,
  input  logic [DN_BITS-1:0]   dn_data,

  input  logic                 frame_started,
  input  logic                 current_frame,
  input  logic [2:0]           current_frame_log2,
  input  logic [2:0]           current_edge_log2,
  input  logic [1:0]           current_vertex_bits,
  input  logic [1:0]           current_strip,
  input  logic [18:0]          current_base,
  input  logic [KEY_BITS:0]    progress_next,

  input  logic                 oldest_active,
  input  logic [18:0]          oldest_position,
  input  logic                 other_active,
  input  logic [18:0]          other_position,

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

  // frame of the sequence
  logic [2:0]  frame_log2;
  logic [2:0]  edge_log2;
  logic [1:0]  vertex_bits;
  logic [1:0]  strip;
  logic [18:0] base;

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

  // walk over the beats of the plane
  logic [7:0]            walk_cell;
  logic                  walk_beat;
  logic                  walk_end;
  logic [COORD_BITS-1:0] walk_y;
  logic [COORD_BITS-1:0] walk_z;
  logic                  walk_y_used;
  logic                  walk_z_used;
  logic                  walk_load;
  logic [17:0]           walk_entries;
  logic [15:0]           walk_local_key;

  assign walk_y = {2'd0, walk_cell[6], walk_cell[4], walk_cell[2], walk_cell[0]};
  assign walk_z = {2'd0, walk_cell[7], walk_cell[5], walk_cell[3], walk_cell[1]};

  always_comb begin
    if (walk_beat) begin
      walk_y_used = walk_z == frame_max || (walk_z[0] && walk_z[1]);
      walk_z_used = walk_y == frame_max || (walk_y[0] && walk_y[1]);
    end else begin
      walk_y_used = walk_z == 6'd0 || walk_z[0] || walk_z[1];
      walk_z_used = walk_y == 6'd0 || walk_y[0] || walk_y[1];
    end
    walk_entries = beat_entries(plane_x[2:0], walk_y, walk_z, walk_beat, frame_log2, base[6:4]);
  end

  tve_edge_local_key u_walk_key (
    .local_x    (plane_x[3:0]),
    .node_y     (walk_y),
    .node_z     (walk_z),
    .frame_log2 (frame_log2),
    .local_key  (walk_local_key)
  );

  // candidate beat
  logic                  candidate_valid;
  logic [COORD_BITS-1:0] candidate_y;
  logic [COORD_BITS-1:0] candidate_z;
  logic                  candidate_beat;
  logic                  candidate_y_used;
  logic                  candidate_z_used;
  logic [KEY_BITS-1:0]   candidate_key;
  logic [15:0]           candidate_key_local;
  logic [18:0]           candidate_position;
  logic                  candidate_placed;
  logic [17:0]           candidate_entries;
  logic                  candidate_checked;
  logic                  candidate_passed;
  logic                  candidate_window;

  // send read in flight and send buffer
  logic                  flight_valid;
  logic [COORD_BITS-1:0] flight_y;
  logic [COORD_BITS-1:0] flight_z;
  logic                  flight_beat;
  logic                  flight_y_used;
  logic                  flight_z_used;
  logic                  flight_y_parity;
  logic                  flight_z_parity;
  logic                  buffer_valid;
  logic [UP_BITS-1:0]    buffer_data;
  logic [7:0]            sent;
  logic [7:0]            returned;
  logic                  up_load;

  assign walk_load = sequence_valid && !walk_end && !candidate_valid;
  assign send_request = candidate_valid && candidate_checked && candidate_passed && candidate_window
                        && !flight_valid && !buffer_valid;
  assign send_y_enable = candidate_y_used;
  assign send_z_enable = candidate_z_used;
  assign send_y_parity = candidate_entries[17];
  assign send_y_index = candidate_entries[16:9];
  assign send_z_parity = candidate_entries[8];
  assign send_z_index = candidate_entries[7:0];
  assign up_load = buffer_valid && slot_open && dn_credit;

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
                 flight_beat,
                 flight_z,
                 flight_y,
                 sequence_frame};
  end

  // returned vertices
  logic                  input_valid;
  logic [DN_BITS-1:0]    input_data;
  logic [3:0][DN_BITS-1:0] queue;
  logic [2:0]            queue_head;
  logic [2:0]            queue_tail;
  logic                  queue_pop;
  logic [DN_BITS-1:0]    queue_beat;
  logic [COORD_BITS-1:0] queue_y;
  logic [COORD_BITS-1:0] queue_z;
  logic                  queue_beat_number;
  logic [17:0]           queue_entries;
  logic [15:0]           queue_local_key;
  logic [15:0]           return_key;
  logic [8:0]            return_place;

  assign queue_pop = queue_head != queue_tail && (!return_request || return_grant);
  assign queue_beat = queue[queue_head[1:0]];
  assign queue_y = queue_beat[6:1];
  assign queue_z = queue_beat[12:7];
  assign queue_beat_number = queue_beat[13];
  assign queue_entries = beat_entries(plane_x[2:0], queue_y, queue_z, queue_beat_number, frame_log2,
                                      base[6:4]);

  tve_edge_local_key u_return_key (
    .local_x    (plane_x[3:0]),
    .node_y     (queue_y),
    .node_z     (queue_z),
    .frame_log2 (frame_log2),
    .local_key  (queue_local_key)
  );

  assign obligation_active = sequence_valid && !sequence_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_valid <= 1'b0;
      sequence_frame <= 1'b0;
      sequence_done <= 1'b0;
      frame_log2 <= 3'd2;
      edge_log2 <= 3'd0;
      vertex_bits <= 2'd0;
      strip <= 2'd0;
      base <= 19'd0;
      walk_cell <= 8'd0;
      walk_beat <= 1'b0;
      walk_end <= 1'b0;
      candidate_valid <= 1'b0;
      candidate_y <= '0;
      candidate_z <= '0;
      candidate_beat <= 1'b0;
      candidate_y_used <= 1'b0;
      candidate_z_used <= 1'b0;
      candidate_key <= '0;
      candidate_key_local <= 16'd0;
      candidate_position <= 19'd0;
      candidate_placed <= 1'b0;
      candidate_entries <= 18'd0;
      candidate_checked <= 1'b0;
      candidate_passed <= 1'b0;
      candidate_window <= 1'b0;
      flight_valid <= 1'b0;
      flight_y <= '0;
      flight_z <= '0;
      flight_beat <= 1'b0;
      flight_y_used <= 1'b0;
      flight_z_used <= 1'b0;
      flight_y_parity <= 1'b0;
      flight_z_parity <= 1'b0;
      buffer_valid <= 1'b0;
      buffer_data <= '0;
      sent <= 8'd0;
      returned <= 8'd0;
      up_valid <= 1'b0;
      up_data <= '0;
      returned_next <= 10'd0;
      obligation_position <= 19'd0;
      input_valid <= 1'b0;
      input_data <= '0;
      queue <= '0;
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      return_request <= 1'b0;
      return_y_enable <= 1'b0;
      return_z_enable <= 1'b0;
      return_y_parity <= 1'b0;
      return_z_parity <= 1'b0;
      return_y_index <= 8'd0;
      return_z_index <= 8'd0;
      return_y_vertex <= 4'd0;
      return_z_vertex <= 4'd0;
      return_key <= 16'd0;
      return_place <= 9'd0;
    end else begin
      // next frame once this one is done
      if (frame_started && (!sequence_valid || (sequence_done && sequence_frame != current_frame))) begin
        sequence_valid <= 1'b1;
        sequence_frame <= current_frame;
        sequence_done <= !(neighbour && exchanged);
        frame_log2 <= current_frame_log2;
        edge_log2 <= current_edge_log2;
        vertex_bits <= current_vertex_bits;
        strip <= current_strip;
        base <= current_base;
        walk_cell <= 8'd0;
        walk_beat <= 1'b0;
        walk_end <= !(neighbour && exchanged);
        returned_next <= 10'd0;
        obligation_position <= current_base;
      end else if (sequence_valid && !sequence_done && walk_end && sent == returned
                   && !candidate_valid) begin
        sequence_done <= 1'b1;
      end

      // walk, empty beats are skipped
      if (walk_load) begin
        if (walk_beat) begin
          walk_cell <= walk_cell + 8'd1;
          if (walk_cell == last_cell)
            walk_end <= 1'b1;
        end
        walk_beat <= !walk_beat;
        if (walk_y_used || walk_z_used) begin
          candidate_valid <= 1'b1;
          candidate_y <= walk_y;
          candidate_z <= walk_z;
          candidate_beat <= walk_beat;
          candidate_y_used <= walk_y_used;
          candidate_z_used <= walk_z_used;
          candidate_key <= morton_key(plane_x, walk_y, walk_z);
          candidate_key_local <= walk_local_key;
          candidate_entries <= walk_entries;
        end
      end else if (send_grant) begin
        candidate_valid <= 1'b0;
      end

      // send checks on the candidate of the previous cycle
      candidate_position <= base + {3'd0, candidate_key_local};
      candidate_placed <= candidate_valid && !send_grant;
      candidate_checked <= candidate_placed && candidate_valid && !send_grant;
      candidate_passed <= sequence_frame != current_frame || {1'b0, candidate_key} < progress_next;
      candidate_window <= in_window(candidate_position, obligation_position)
                          && (!oldest_active || in_window(candidate_position, oldest_position))
                          && (!other_active || in_window(candidate_position, other_position));

      if (send_grant) begin
        flight_valid <= 1'b1;
        flight_y <= candidate_y;
        flight_z <= candidate_z;
        flight_beat <= candidate_beat;
        flight_y_used <= candidate_y_used;
        flight_z_used <= candidate_z_used;
        flight_y_parity <= candidate_entries[17];
        flight_z_parity <= candidate_entries[8];
      end else if (send_capture) begin
        flight_valid <= 1'b0;
      end

      // up register, loaded for the slot of this side
      if (send_capture) begin
        buffer_valid <= 1'b1;
        buffer_data <= send_beat;
      end else if (up_load) begin
        buffer_valid <= 1'b0;
      end
      // the data register loads every cycle and counts only with up_valid
      up_valid <= up_load;
      up_data <= buffer_data;

      if (send_grant)
        sent <= sent + 8'd1;
      if (return_grant)
        returned <= returned + 8'd1;

      // returned vertices, queued until their write
      input_valid <= dn_valid;
      input_data <= dn_data;
      if (input_valid) begin
        queue[queue_tail[1:0]] <= input_data;
        queue_tail <= queue_tail + 3'd1;
      end
      if (queue_pop)
        queue_head <= queue_head + 3'd1;

      if (queue_pop) begin
        return_request <= 1'b1;
        return_y_enable <= queue_beat[14] && queue_beat[0] == sequence_frame;
        return_z_enable <= queue_beat[19] && queue_beat[0] == sequence_frame;
        return_y_vertex <= {queue_beat[15], queue_beat[18:16]};
        return_z_vertex <= {queue_beat[20], queue_beat[23:21]};
        return_y_parity <= queue_entries[17];
        return_y_index <= queue_entries[16:9];
        return_z_parity <= queue_entries[8];
        return_z_index <= queue_entries[7:0];
        return_key <= queue_local_key;
        return_place <= {cell_key(queue_y[3:0], queue_z[3:0]), queue_beat_number};
      end else if (return_grant) begin
        return_request <= 1'b0;
      end
      if (return_grant) begin
        returned_next <= {1'b0, return_place} + 10'd1;
        obligation_position <= base + {3'd0, return_key};
      end
    end
  end

endmodule
