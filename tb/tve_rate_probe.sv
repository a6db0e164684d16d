// The probe reads the rate windows of tve_tb through $root, so it builds only under that bench
// (tools/rate_account.sh binds it into every slice).
module tve_rate_probe (
  input logic       clk,
  input logic       rst_n,

  input logic       pt_valid,
  input logic       pt_point,
  input logic       pt_ready,

  input logic       acc_in_valid,
  input logic       acc_in_ready,
  input logic       acc_fire,
  input logic       acc_held_busy,

  input logic       init_done,
  input logic       ev_valid,
  input logic       ev_ready,
  input logic       store_full,
  input logic       frame_started,
  input logic       frame_ended,
  input logic [1:0] frame_index,
  input logic [1:0] records_closed,
  input logic       event_valid,
  input logic [1:0] event_kind,
  input logic       event_checked,
  input logic       event_window,
  input logic       event_started,
  input logic       event_end_ready,
  input logic       update_request,
  input logic [3:0] next_kind,
  input logic       oldest_unknown,
  input logic       oldest_active,
  input logic [18:0] oldest_position,
  input logic       west_active,
  input logic [18:0] west_position,
  input logic       east_active,
  input logic [18:0] east_position,
  input logic [18:0] event_position,
  input logic       sequences_current,
  input logic       work_any,
  input logic       work_known,
  input logic       work_frame,
  input logic       current_frame,
  input logic       west_valid,
  input logic       west_frame,
  input logic       east_valid,
  input logic       east_frame,

  input logic [1:0] seq_valid,
  input logic [1:0] seq_done,
  input logic [1:0] seq_candidate,
  input logic [1:0] seq_checked,
  input logic [1:0] seq_window,
  input logic [1:0] seq_flight,
  input logic [1:0] seq_buffer,
  input logic [1:0] seq_slot,
  input logic [1:0] seq_request,
  input logic [1:0] seq_walk_move,
  input logic [1:0] seq_walk_take,
  input logic [1:0] seq_walk_end,
  input logic [1:0] seq_walk_passed,
  input logic [1:0] seq_walk_below,
  input logic [1:0] seq_walk_near,
  input logic [1:0] seq_owed_end,
  input logic [1:0] seq_owed_passed,
  input logic [1:0] seq_owed_live,
  input logic [1:0][9:0] seq_owed_position,
  input logic [1:0][9:0] seq_unsent,
  input logic [1:0] seq_progress,
  input logic [1:0] seq_queue_pop,
  input logic [1:0] seq_return_present
);

  localparam int WINDOWS = 2;

  // bank schedule codes of tve_edge_table
  localparam logic [3:0] OP_IDLE = 4'd0;
  localparam logic [3:0] OP_INIT = 4'd1;
  localparam logic [3:0] OP_UPDATE = 4'd2;
  localparam logic [3:0] OP_RETIRE = 4'd3;
  localparam logic [3:0] OP_PLACE = 4'd4;
  localparam logic [3:0] OP_SEND_WEST = 4'd5;
  localparam logic [3:0] OP_SEND_EAST = 4'd6;
  localparam logic [3:0] OP_RETURN_WEST = 4'd7;
  localparam logic [3:0] OP_RETURN_EAST = 4'd8;

  typedef enum int {
    LANE_ACCEPT, LANE_IDLE, LANE_REFILL, LANE_REFILL_HELD, LANE_REFILL_QUEUE, LANE_REFILL_STEP,
    LANE_CLOSE_STEP, LANE_BANK_CLEAR, LANE_STORE_FULL,
    LANE_FRAME_GATE, LANE_END_NODES, LANE_END_PLANE, LANE_EVENT_CHECK, LANE_WINDOW_UNKNOWN,
    LANE_SEQUENCE_BEHIND, LANE_WINDOW_OLDEST, LANE_WINDOW_WEST, LANE_WINDOW_EAST,
    LANE_BANK_RETURN_WEST, LANE_BANK_RETURN_EAST, LANE_BANK_PLACE, LANE_BANK_RETIRE,
    LANE_BANK_SEND_WEST, LANE_BANK_SEND_EAST, LANE_BANK_UPDATE, LANE_UPDATE_STEPS,
    LANE_EVENT_INTAKE, LANE_UNCLASSIFIED,
    BANK_IDLE, BANK_INIT, BANK_UPDATE, BANK_RETIRE, BANK_PLACE, BANK_SEND_WEST, BANK_SEND_EAST,
    BANK_RETURN_WEST, BANK_RETURN_EAST, BANK_UNCLASSIFIED,
    SEQ_WEST_IDLE, SEQ_WEST_WALK, SEQ_WEST_BEHIND, SEQ_WEST_LIMIT, SEQ_WEST_TAIL,
    SEQ_WEST_CHECK, SEQ_WEST_WINDOW, SEQ_WEST_FLIGHT, SEQ_WEST_SLOT, SEQ_WEST_CAP, SEQ_WEST_BANK,
    SEQ_WEST_GRANT, SEQ_WEST_AHEAD, SEQ_WEST_UNCLASSIFIED,
    SEQ_EAST_IDLE, SEQ_EAST_WALK, SEQ_EAST_BEHIND, SEQ_EAST_LIMIT, SEQ_EAST_TAIL,
    SEQ_EAST_CHECK, SEQ_EAST_WINDOW, SEQ_EAST_FLIGHT, SEQ_EAST_SLOT, SEQ_EAST_CAP, SEQ_EAST_BANK,
    SEQ_EAST_GRANT, SEQ_EAST_AHEAD, SEQ_EAST_UNCLASSIFIED,
    OWED_WEST_IDLE, OWED_WEST_MOVE, OWED_WEST_BEHIND, OWED_WEST_UNSENT, OWED_WEST_RETURN,
    OWED_EAST_IDLE, OWED_EAST_MOVE, OWED_EAST_BEHIND, OWED_EAST_UNSENT, OWED_EAST_RETURN,
    COUNT_WEST_SKIPPED_CELLS, COUNT_EAST_SKIPPED_CELLS, COUNT_WEST_PROGRESS_BEATS,
    COUNT_EAST_PROGRESS_BEATS, COUNT_WEST_RETURNS, COUNT_EAST_RETURNS,
    COUNT_WEST_RETURNS_ABSENT, COUNT_EAST_RETURNS_ABSENT, COUNT_POINTS,
    COUNTERS
  } counter_t;

  function automatic string counter_name(input int index);
    case (index)
      LANE_ACCEPT:            return "lane accept";
      LANE_IDLE:              return "lane idle";
      LANE_REFILL:            return "lane refill";
      LANE_REFILL_HELD:       return "lane refill_held_node";
      LANE_REFILL_QUEUE:      return "lane refill_event_queue";
      LANE_REFILL_STEP:       return "lane refill_close_step";
      LANE_CLOSE_STEP:        return "lane close_step";
      LANE_BANK_CLEAR:        return "lane bank_clear";
      LANE_STORE_FULL:        return "lane store_full";
      LANE_FRAME_GATE:        return "lane frame_gate";
      LANE_END_NODES:         return "lane end_wait_nodes";
      LANE_END_PLANE:         return "lane end_wait_plane";
      LANE_EVENT_CHECK:       return "lane event_check";
      LANE_WINDOW_UNKNOWN:    return "lane window_unknown";
      LANE_SEQUENCE_BEHIND:   return "lane sequence_behind";
      LANE_WINDOW_OLDEST:     return "lane window_oldest";
      LANE_WINDOW_WEST:       return "lane window_west";
      LANE_WINDOW_EAST:       return "lane window_east";
      LANE_BANK_RETURN_WEST:  return "lane bank_return_west";
      LANE_BANK_RETURN_EAST:  return "lane bank_return_east";
      LANE_BANK_PLACE:        return "lane bank_place";
      LANE_BANK_RETIRE:       return "lane bank_retire";
      LANE_BANK_SEND_WEST:    return "lane bank_send_west";
      LANE_BANK_SEND_EAST:    return "lane bank_send_east";
      LANE_BANK_UPDATE:       return "lane bank_update";
      LANE_UPDATE_STEPS:      return "lane update_steps";
      LANE_EVENT_INTAKE:      return "lane event_intake";
      LANE_UNCLASSIFIED:      return "lane unclassified";
      BANK_IDLE:              return "bank idle";
      BANK_INIT:              return "bank init";
      BANK_UPDATE:            return "bank update";
      BANK_RETIRE:            return "bank retire";
      BANK_PLACE:             return "bank place";
      BANK_SEND_WEST:         return "bank send_west";
      BANK_SEND_EAST:         return "bank send_east";
      BANK_RETURN_WEST:       return "bank return_west";
      BANK_RETURN_EAST:       return "bank return_east";
      BANK_UNCLASSIFIED:      return "bank unclassified";
      SEQ_WEST_IDLE:            return "west idle";
      SEQ_WEST_WALK:            return "west walk";
      SEQ_WEST_BEHIND:          return "west behind";
      SEQ_WEST_LIMIT:           return "west limit";
      SEQ_WEST_TAIL:            return "west tail";
      SEQ_WEST_CHECK:           return "west check";
      SEQ_WEST_WINDOW:          return "west window";
      SEQ_WEST_FLIGHT:          return "west flight";
      SEQ_WEST_SLOT:            return "west slot";
      SEQ_WEST_CAP:             return "west cap";
      SEQ_WEST_BANK:            return "west bank";
      SEQ_WEST_GRANT:           return "west grant";
      SEQ_WEST_AHEAD:           return "west ahead";
      SEQ_WEST_UNCLASSIFIED:    return "west unclassified";
      SEQ_EAST_IDLE:            return "east idle";
      SEQ_EAST_WALK:            return "east walk";
      SEQ_EAST_BEHIND:          return "east behind";
      SEQ_EAST_LIMIT:           return "east limit";
      SEQ_EAST_TAIL:            return "east tail";
      SEQ_EAST_CHECK:           return "east check";
      SEQ_EAST_WINDOW:          return "east window";
      SEQ_EAST_FLIGHT:          return "east flight";
      SEQ_EAST_SLOT:            return "east slot";
      SEQ_EAST_CAP:             return "east cap";
      SEQ_EAST_BANK:            return "east bank";
      SEQ_EAST_GRANT:           return "east grant";
      SEQ_EAST_AHEAD:           return "east ahead";
      SEQ_EAST_UNCLASSIFIED:    return "east unclassified";
      OWED_WEST_IDLE:           return "west_owed idle";
      OWED_WEST_MOVE:           return "west_owed move";
      OWED_WEST_BEHIND:         return "west_owed behind";
      OWED_WEST_UNSENT:         return "west_owed unsent";
      OWED_WEST_RETURN:         return "west_owed return";
      OWED_EAST_IDLE:           return "east_owed idle";
      OWED_EAST_MOVE:           return "east_owed move";
      OWED_EAST_BEHIND:         return "east_owed behind";
      OWED_EAST_UNSENT:         return "east_owed unsent";
      OWED_EAST_RETURN:         return "east_owed return";
      COUNT_WEST_SKIPPED_CELLS: return "count west_skipped_cells";
      COUNT_WEST_PROGRESS_BEATS:return "count west_progress_beats";
      COUNT_WEST_RETURNS:       return "count west_returns";
      COUNT_WEST_RETURNS_ABSENT:return "count west_returns_absent";
      COUNT_EAST_SKIPPED_CELLS: return "count east_skipped_cells";
      COUNT_EAST_PROGRESS_BEATS:return "count east_progress_beats";
      COUNT_EAST_RETURNS:       return "count east_returns";
      COUNT_EAST_RETURNS_ABSENT:return "count east_returns_absent";
      COUNT_POINTS:             return "count points";
      default:                return "unknown";
    endcase
  endfunction

  function automatic logic in_window(input logic [18:0] position, input logic [18:0] oldest);
    logic [18:0] distance;
    distance = position - oldest;
    return distance[18] || distance <= 19'd64;
  endfunction

  // window terms as the edge table registers them
  logic window_unknown;
  logic window_behind;
  logic window_oldest;
  logic window_west;
  logic window_east;

  always_ff @(posedge clk) begin
    window_unknown <= oldest_unknown;
    window_behind <= !sequences_current;
    window_oldest <= oldest_active && !in_window(event_position, oldest_position);
    window_west <= west_active && !in_window(event_position, west_position);
    window_east <= east_active && !in_window(event_position, east_position);
  end

  function automatic int bank_reason(input logic [3:0] kind);
    case (kind)
      OP_RETURN_WEST: return LANE_BANK_RETURN_WEST;
      OP_RETURN_EAST: return LANE_BANK_RETURN_EAST;
      OP_PLACE:       return LANE_BANK_PLACE;
      OP_RETIRE:      return LANE_BANK_RETIRE;
      OP_SEND_WEST:   return LANE_BANK_SEND_WEST;
      OP_SEND_EAST:   return LANE_BANK_SEND_EAST;
      OP_UPDATE:      return LANE_BANK_UPDATE;
      default:        return LANE_UNCLASSIFIED;
    endcase
  endfunction

  // A refill cycle drains the skid register after the accumulator held its input, so it is
  // charged to what held the accumulator in the cycle before.
  int refill_cause;

  always_ff @(posedge clk) begin
    if (!acc_in_valid || acc_in_ready)
      refill_cause <= LANE_REFILL;
    else if (acc_fire)
      refill_cause <= LANE_REFILL_STEP;
    else if (acc_held_busy)
      refill_cause <= LANE_REFILL_HELD;
    else
      refill_cause <= LANE_REFILL_QUEUE;
  end

  // the unit that holds the lane, followed downstream from the skid register
  function automatic int lane_reason();
    if (pt_valid && pt_ready)
      return LANE_ACCEPT;
    if (pt_ready)
      return LANE_IDLE;
    if (acc_in_valid && acc_in_ready)
      return refill_cause;
    if (acc_in_valid && acc_fire)
      return LANE_CLOSE_STEP;
    if (!init_done)
      return LANE_BANK_CLEAR;
    if (event_valid) begin
      if (event_kind == 2'd2)
        return event_end_ready ? LANE_EVENT_CHECK
             : (!work_any || (work_known && work_frame == current_frame)) ? LANE_END_PLANE
             : LANE_END_NODES;
      if (!event_checked)
        return LANE_EVENT_CHECK;
      if (event_started)
        return LANE_UPDATE_STEPS;
      if (!event_window) begin
        if (window_unknown) return LANE_WINDOW_UNKNOWN;
        if (window_behind) return LANE_SEQUENCE_BEHIND;
        if (window_oldest) return LANE_WINDOW_OLDEST;
        if (window_west) return LANE_WINDOW_WEST;
        if (window_east) return LANE_WINDOW_EAST;
        return LANE_UNCLASSIFIED;
      end
      if (update_request && next_kind != OP_UPDATE)
        return bank_reason(next_kind);
      if (update_request && next_kind == OP_UPDATE)
        return LANE_UPDATE_STEPS;
      return LANE_UNCLASSIFIED;
    end
    if (store_full)
      return LANE_STORE_FULL;
    if (frame_started && frame_ended && frame_index - records_closed == 2'd1)
      return LANE_FRAME_GATE;
    if (ev_ready)
      return LANE_EVENT_INTAKE;
    return LANE_UNCLASSIFIED;
  endfunction

  function automatic int bank_use(input logic [3:0] kind);
    case (kind)
      OP_IDLE:        return BANK_IDLE;
      OP_INIT:        return BANK_INIT;
      OP_UPDATE:      return BANK_UPDATE;
      OP_RETIRE:      return BANK_RETIRE;
      OP_PLACE:       return BANK_PLACE;
      OP_SEND_WEST:   return BANK_SEND_WEST;
      OP_SEND_EAST:   return BANK_SEND_EAST;
      OP_RETURN_WEST: return BANK_RETURN_WEST;
      OP_RETURN_EAST: return BANK_RETURN_EAST;
      default:        return BANK_UNCLASSIFIED;
    endcase
  endfunction

  // the candidate is held by the first stage that does not move, the walk by its pointer
  function automatic int sequencer_state(input int side, input logic grant);
    int base;
    base = side == 0 ? SEQ_WEST_IDLE : SEQ_EAST_IDLE;
    if (!seq_valid[side] || seq_done[side])
      return base;
    if (grant)
      return base + 11;
    if (seq_candidate[side]) begin
      if (!seq_checked[side]) return base + 5;
      if (!seq_window[side]) return base + 6;
      if (seq_flight[side]) return base + 7;
      if (seq_buffer[side] && !seq_slot[side]) return base + 8;
      // the cap is the last term of the send request
      if (!seq_request[side]) return base + 9;
      return base + 10;
    end
    if (seq_walk_move[side]) return base + 1;
    if (seq_walk_end[side]) return base + 4;
    if (!seq_walk_passed[side]) return base + 2;
    if (!seq_walk_near[side]) return base + 12;
    if (!seq_walk_below[side]) return base + 3;
    return base + 13;
  endfunction

  // the obligation pointer, held by a cell not yet passed, or by a live beat unsent or unreturned
  function automatic int owed_state(input int side);
    int base;
    logic [9:0] distance;
    distance = seq_owed_position[side] - seq_unsent[side];
    base = side == 0 ? OWED_WEST_IDLE : OWED_EAST_IDLE;
    if (!seq_valid[side] || seq_done[side] || seq_owed_end[side])
      return base;
    if (!seq_owed_passed[side])
      return base + 2;
    if (!seq_owed_live[side])
      return base + 1;
    if (!distance[9])
      return base + 3;
    return base + 4;
  endfunction

  // running counts since the slice's first accept in a window, and their value at its last
  longint running [WINDOWS][COUNTERS];
  longint at_last [WINDOWS][COUNTERS];
  bit     opened [WINDOWS];

  initial begin
    for (int w = 0; w < WINDOWS; w++) begin
      opened[w] = 1'b0;
      for (int c = 0; c < COUNTERS; c++) begin
        running[w][c] = 0;
        at_last[w][c] = 0;
      end
    end
  end

  always @(posedge clk) begin
    bit accept;
    int counted [$];

    accept = rst_n && pt_valid && pt_ready;
    counted = {};
    if (rst_n) begin
      counted.push_back(lane_reason());
      counted.push_back(bank_use(next_kind));
      counted.push_back(sequencer_state(0, next_kind == OP_SEND_WEST));
      counted.push_back(sequencer_state(1, next_kind == OP_SEND_EAST));
      counted.push_back(owed_state(0));
      counted.push_back(owed_state(1));
      if (seq_walk_move[0] && !seq_walk_take[0]) counted.push_back(COUNT_WEST_SKIPPED_CELLS);
      if (seq_walk_move[1] && !seq_walk_take[1]) counted.push_back(COUNT_EAST_SKIPPED_CELLS);
      if (seq_progress[0]) counted.push_back(COUNT_WEST_PROGRESS_BEATS);
      if (seq_progress[1]) counted.push_back(COUNT_EAST_PROGRESS_BEATS);
      if (seq_queue_pop[0]) counted.push_back(COUNT_WEST_RETURNS);
      if (seq_queue_pop[1]) counted.push_back(COUNT_EAST_RETURNS);
      if (seq_queue_pop[0] && !seq_return_present[0]) counted.push_back(COUNT_WEST_RETURNS_ABSENT);
      if (seq_queue_pop[1] && !seq_return_present[1]) counted.push_back(COUNT_EAST_RETURNS_ABSENT);
      if (accept && pt_point) counted.push_back(COUNT_POINTS);
    end

    for (int w = 0; w < WINDOWS; w++) begin
      if ($root.tve_tb.window_open[w] && accept)
        opened[w] = 1'b1;
      if ($root.tve_tb.window_open[w] && opened[w]) begin
        foreach (counted[i])
          running[w][counted[i]]++;
        if (accept)
          at_last[w] = running[w];
      end
    end
  end

  string where;

  initial where = $sformatf("%m");

  final begin
    for (int w = 0; w < WINDOWS; w++) begin
      longint cycles;
      cycles = 0;
      for (int c = LANE_ACCEPT; c <= LANE_UNCLASSIFIED; c++)
        cycles += at_last[w][c];
      $display("ACCOUNT %s window %0d cycles %0d", where, w, cycles);
      for (int c = 0; c < COUNTERS; c++)
        $display("ACCOUNT %s window %0d %s %0d", where, w, counter_name(c), at_last[w][c]);
    end
  end

endmodule

bind tve_slice tve_rate_probe u_rate_probe (
  .clk                (clk),
  .rst_n              (rst_n),
  .pt_valid           (pt_valid),
  .pt_point           (pt_data[36]),
  .pt_ready           (pt_ready),
  .acc_in_valid       (u_node_acc.in_valid),
  .acc_in_ready       (u_node_acc.in_ready),
  .acc_fire           (u_node_acc.fire),
  .acc_held_busy      (u_node_acc.held_busy),
  .init_done          (u_edge_table.init_done),
  .ev_valid           (u_edge_table.ev_valid),
  .ev_ready           (u_edge_table.ev_ready),
  .store_full         (u_edge_table.store_full),
  .frame_started      (u_edge_table.frame_started),
  .frame_ended        (u_edge_table.frame_ended),
  .frame_index        (u_edge_table.frame_index),
  .records_closed     (u_edge_table.records_closed),
  .event_valid        (u_edge_table.event_valid),
  .event_kind         (u_edge_table.event_kind),
  .event_checked      (u_edge_table.event_checked),
  .event_window       (u_edge_table.event_window),
  .event_started      (u_edge_table.event_started),
  .event_end_ready    (u_edge_table.event_end_ready),
  .update_request     (u_edge_table.update_request),
  .next_kind          (u_edge_table.next_kind),
  .oldest_unknown     (u_edge_table.oldest_unknown),
  .oldest_active      (u_edge_table.oldest_active),
  .oldest_position    (u_edge_table.oldest_position),
  .west_active        (u_edge_table.west_active),
  .west_position      (u_edge_table.west_position),
  .east_active        (u_edge_table.east_active),
  .east_position      (u_edge_table.east_position),
  .event_position     (u_edge_table.event_position),
  .sequences_current  (u_edge_table.sequences_current),
  .work_any           (u_edge_table.work_any),
  .work_known         (u_edge_table.work_known),
  .work_frame         (u_edge_table.work_node[16]),
  .current_frame      (u_edge_table.current_frame),
  .west_valid         (u_edge_table.west_valid),
  .west_frame         (u_edge_table.west_frame),
  .east_valid         (u_edge_table.east_valid),
  .east_frame         (u_edge_table.east_frame),
  .seq_valid          ({u_edge_table.u_east.sequence_valid, u_edge_table.u_west.sequence_valid}),
  .seq_done           ({u_edge_table.u_east.sequence_done, u_edge_table.u_west.sequence_done}),
  .seq_candidate      ({u_edge_table.u_east.candidate_valid, u_edge_table.u_west.candidate_valid}),
  .seq_checked        ({u_edge_table.u_east.candidate_checked, u_edge_table.u_west.candidate_checked}),
  .seq_window         ({u_edge_table.u_east.candidate_window, u_edge_table.u_west.candidate_window}),
  .seq_flight         ({u_edge_table.u_east.flight_valid, u_edge_table.u_west.flight_valid}),
  .seq_buffer         ({u_edge_table.u_east.buffer_valid, u_edge_table.u_west.buffer_valid}),
  .seq_slot           ({u_edge_table.u_east.up_load, u_edge_table.u_west.up_load}),
  .seq_request        ({u_edge_table.u_east.send_request, u_edge_table.u_west.send_request}),
  .seq_walk_move      ({u_edge_table.u_east.walk_move, u_edge_table.u_west.walk_move}),
  .seq_walk_take      ({u_edge_table.u_east.take_first || u_edge_table.u_east.take_second,
                       u_edge_table.u_west.take_first || u_edge_table.u_west.take_second}),
  .seq_walk_end       ({u_edge_table.u_east.walk_end, u_edge_table.u_west.walk_end}),
  .seq_walk_passed    ({u_edge_table.u_east.walk_passed, u_edge_table.u_west.walk_passed}),
  .seq_walk_below     ({u_edge_table.u_east.walk_below, u_edge_table.u_west.walk_below}),
  .seq_walk_near      ({u_edge_table.u_east.walk_near, u_edge_table.u_west.walk_near}),
  .seq_owed_end       ({u_edge_table.u_east.owed_end, u_edge_table.u_west.owed_end}),
  .seq_owed_passed    ({u_edge_table.u_east.owed_passed, u_edge_table.u_west.owed_passed}),
  .seq_owed_live      ({u_edge_table.u_east.owed_live != 2'b00,
                       u_edge_table.u_west.owed_live != 2'b00}),
  .seq_owed_position  ({u_edge_table.u_east.plane_base + {u_edge_table.u_east.owed_cell,
                                                           !u_edge_table.u_east.owed_live[0]},
                       u_edge_table.u_west.plane_base + {u_edge_table.u_west.owed_cell,
                                                           !u_edge_table.u_west.owed_live[0]}}),
  .seq_unsent         ({u_edge_table.u_east.unsent, u_edge_table.u_west.unsent}),
  .seq_progress       ({u_edge_table.u_east.progress_load, u_edge_table.u_west.progress_load}),
  .seq_queue_pop      ({u_edge_table.u_east.queue_pop, u_edge_table.u_west.queue_pop}),
  .seq_return_present ({(u_edge_table.u_east.queue_beat[10] && u_edge_table.u_east.queue_beat[11])
                         || (u_edge_table.u_east.queue_beat[15] && u_edge_table.u_east.queue_beat[16]),
                       (u_edge_table.u_west.queue_beat[10] && u_edge_table.u_west.queue_beat[11])
                         || (u_edge_table.u_west.queue_beat[15] && u_edge_table.u_west.queue_beat[16])})
);
