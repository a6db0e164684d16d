// Bound into the RTL by tools/meeting_count.py. Each module counts, over a bench run, how
// often requests met on one address or resource, and prints the counts at the end.

module tve_merge_meeting (
  input logic       clk,
  input logic       rst_n,
  input logic       in_valid,
  input logic       in_beat,
  input logic       in_complete,
  input logic       in_wait,
  input logic [9:0] in_position,
  input logic       clearing,
  input logic [6:0] waiting,
  input logic [9:0] oldest,
  input logic       walk_want,
  input logic       walk_read,
  input logic       read_valid,
  input logic [1:0] read_op,
  input logic [6:0] read_index,
  input logic       read_enable,
  input logic       add_valid,
  input logic [1:0] add_op,
  input logic [6:0] add_index,
  input logic       forward,
  input logic       partner_found,
  input logic       found,
  input logic       write_enable,
  input logic [6:0] write_index,
  input logic       west_up_valid,
  input logic       east_up_valid,
  input logic [1:0] dn_valid,
  input logic [1:0] dn_limit,
  input logic [1:0][9:0] dn_data,
  input logic [9:0] limit
);

  localparam logic [1:0] OP_WAIT = 2'd1;
  localparam logic [1:0] OP_COMPLETE = 2'd2;

  longint forwarded = 0;
  longint paired = 0;
  longint alone = 0;
  longint waited = 0;
  longint same_address = 0;
  longint both_sides = 0;
  longint walker_held = 0;
  longint walker_on_arriving = 0;
  longint released = 0;
  longint released_back_to_back = 0;
  longint return_with_release = 0;
  longint beat_in_clear = 0;
  longint limit_after_return = 0;
  longint reset_in_exchange = 0;
  int largest_waiting = 0;
  bit armed = 1'b0;
  bit released_before = 1'b0;
  bit rst_n_before = 1'b0;
  logic [1:0][9:0] limit_sent = '0;

  // nothing counts before the first reset, whatever the start state
  always @(posedge clk) begin
    if (armed && rst_n_before && !rst_n
        && (waiting != 7'd0 || in_valid || read_valid || add_valid || write_enable))
      reset_in_exchange++;
    rst_n_before = rst_n;
    if (!rst_n) begin
      armed = 1'b1;
      released_before = 1'b0;
    end
    if (rst_n && armed) begin
      if (forward && partner_found) forwarded++;
      if (add_valid && add_op == OP_COMPLETE && partner_found) paired++;
      if (add_valid && add_op == OP_COMPLETE && !partner_found) alone++;
      if (in_wait) waited++;
      if (read_enable && write_enable && read_index == write_index) same_address++;
      if (west_up_valid && east_up_valid) both_sides++;
      if (in_beat && walk_want) walker_held++;
      if (walk_read && ((read_valid && (read_op == OP_WAIT || read_op == OP_COMPLETE)
                         && read_index == oldest[6:0])
                        || (add_valid && (add_op == OP_WAIT || add_op == OP_COMPLETE)
                            && add_index == oldest[6:0])))
        walker_on_arriving++;
      if (found) released++;
      if (found && released_before) released_back_to_back++;
      released_before = found;
      if (in_beat && walk_read) return_with_release++;
      if (in_valid && clearing) beat_in_clear++;
      for (int side = 0; side < 2; side++) begin
        if (dn_valid[side] && limit != limit_sent[side]) limit_after_return++;
        if (dn_limit[side]) limit_sent[side] = dn_data[side];
      end
      if (int'(waiting) > largest_waiting) largest_waiting = waiting;
    end
  end

  final begin
    $display("MEETING merge_forward %0d", forwarded);
    $display("MEETING merge_pair %0d", paired);
    $display("MEETING merge_complete_alone %0d", alone);
    $display("MEETING merge_wait %0d", waited);
    $display("MEETING merge_same_address %0d", same_address);
    $display("MEETING merge_both_sides %0d", both_sides);
    $display("MEETING merge_beat_holds_walker %0d", walker_held);
    $display("MEETING merge_walker_on_arriving_entry %0d", walker_on_arriving);
    $display("MEETING merge_released %0d", released);
    $display("MEETING merge_released_back_to_back %0d", released_back_to_back);
    $display("MEETING merge_return_with_release %0d", return_with_release);
    $display("MEETING merge_beat_in_clear %0d", beat_in_clear);
    $display("MEETING merge_limit_after_return %0d", limit_after_return);
    $display("MEETING merge_reset_in_exchange %0d", reset_in_exchange);
    $display("MEETING merge_waiting_largest %0d", largest_waiting);
  end

endmodule

module tve_sequencer_meeting (
  input logic       clk,
  input logic       rst_n,
  input logic       limit_held,
  input logic       mark_step,
  input logic [5:0] mark_cell,
  input logic [1:0] mark_bits,
  input logic       return_grant,
  input logic [5:0] return_slot,
  input logic       return_beat
);

  longint held = 0;
  longint mark_with_return = 0;
  bit armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) armed = 1'b1;
    if (rst_n && armed) begin
      if (limit_held) held++;
      if (mark_step && return_grant && mark_cell == return_slot && mark_bits[return_beat])
        mark_with_return++;
    end
  end

  final begin
    $display("MEETING sequencer_limit_held %0d", held);
    $display("MEETING sequencer_mark_with_return %0d", mark_with_return);
  end

endmodule

module tve_edge_table_meeting (
  input logic            clk,
  input logic            rst_n,
  input logic [3:0]      exec_kind,
  input logic [5:0]      command_enable,
  input logic [5:0]      command_write,
  input logic [5:0][7:0] command_address,
  input logic            west_return_request,
  input logic            east_return_request,
  input logic            update_request
);

  localparam logic [3:0] OP_UPDATE = 4'd2;
  localparam logic [3:0] OP_RETIRE = 4'd3;
  localparam logic [3:0] OP_PLACE = 4'd4;
  localparam logic [3:0] OP_RETURN_WEST = 4'd7;
  localparam logic [3:0] OP_RETURN_EAST = 4'd8;
  localparam longint NEAR = 16;

  longint now = 0;
  longint update_written [6][256];
  longint update_accessed [6][256];
  longint return_written [6][256];
  bit returned [6][256];
  int retire_reads [6][256];

  longint update_after_update = 0;
  longint update_after_return = 0;
  longint return_after_update = 0;
  longint update_of_returned = 0;
  longint second_reader = 0;
  longint both_returns = 0;
  longint return_with_update = 0;
  bit armed = 1'b0;

  initial begin
    for (int bank = 0; bank < 6; bank++) begin
      for (int address = 0; address < 256; address++) begin
        update_written[bank][address] = -NEAR - 1;
        update_accessed[bank][address] = -NEAR - 1;
        return_written[bank][address] = -NEAR - 1;
        returned[bank][address] = 1'b0;
        retire_reads[bank][address] = 0;
      end
    end
  end

  always @(posedge clk) begin
    int address;

    now++;
    if (!rst_n) armed = 1'b1;
    if (!rst_n || !armed) begin
      for (int bank = 0; bank < 6; bank++) begin
        for (int entry = 0; entry < 256; entry++) begin
          returned[bank][entry] = 1'b0;
          retire_reads[bank][entry] = 0;
        end
      end
    end else begin
      if (west_return_request && east_return_request) both_returns++;
      if ((west_return_request || east_return_request) && update_request) return_with_update++;

      for (int bank = 0; bank < 6; bank++) begin
        if (command_enable[bank]) begin
          address = int'(command_address[bank]);
          case (exec_kind)
            OP_UPDATE: begin
              if (!command_write[bank]) begin
                if (now - update_written[bank][address] <= 4) update_after_update++;
                if (now - return_written[bank][address] <= NEAR) update_after_return++;
                if (returned[bank][address]) update_of_returned++;
              end else begin
                update_written[bank][address] = now;
                returned[bank][address] = 1'b0;
                retire_reads[bank][address] = 0;
              end
              update_accessed[bank][address] = now;
            end
            OP_RETURN_WEST, OP_RETURN_EAST: begin
              if (now - update_accessed[bank][address] <= NEAR) return_after_update++;
              return_written[bank][address] = now;
              returned[bank][address] = 1'b1;
              retire_reads[bank][address] = 0;
            end
            OP_RETIRE: retire_reads[bank][address]++;
            OP_PLACE: begin
              if (retire_reads[bank][address] >= 2) second_reader++;
              returned[bank][address] = 1'b0;
              retire_reads[bank][address] = 0;
            end
            default: ;
          endcase
        end
      end
    end
  end

  final begin
    $display("MEETING table_update_after_update %0d", update_after_update);
    $display("MEETING table_update_after_return %0d", update_after_return);
    $display("MEETING table_return_after_update %0d", return_after_update);
    $display("MEETING table_update_of_returned %0d", update_of_returned);
    $display("MEETING table_second_reader %0d", second_reader);
    $display("MEETING table_both_returns %0d", both_returns);
    $display("MEETING table_return_with_update %0d", return_with_update);
  end

endmodule

module tve_reorder_meeting (
  input logic       clk,
  input logic       rst_n,
  input logic [7:0] stored,
  input logic       write_request,
  input logic       write_grant
);

  longint full = 0;
  longint write_waits = 0;
  bit armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) armed = 1'b1;
    if (rst_n && armed) begin
      if (stored[7]) full++;
      if (write_request && !write_grant) write_waits++;
    end
  end

  final begin
    $display("MEETING reorder_fifo_full %0d", full);
    $display("MEETING reorder_write_waits %0d", write_waits);
  end

endmodule

module tve_ingress_meeting (
  input logic       clk,
  input logic       rst_n,
  input logic       commit,
  input logic [3:0] pending
);

  longint unmarked = 0;
  longint partial = 0;
  bit armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) armed = 1'b1;
    if (rst_n && armed && commit) begin
      if (pending == 4'b1111) unmarked++;
      else if (pending != 4'b0000) partial++;
    end
  end

  final begin
    $display("MEETING commit_over_unmarked %0d", unmarked);
    $display("MEETING commit_over_partial %0d", partial);
  end

endmodule

// the handshake of one station, in clk cycles from the edge that first sees the request toggle
module tve_station_meeting #(
  parameter string KIND = "slice"
) (
  input logic clk,
  input logic ring_clk,
  input logic pin_ring_rst_n,
  input logic rst_n,
  input logic ring_rst_n,
  input logic request,
  input logic pending,
  input logic write_take
);

  localparam int SPAN = 64;

  int since = SPAN - 1;
  int length = 0;
  int shortest = SPAN;
  bit request_before = 1'b0;
  bit pending_before = 1'b0;
  bit rst_n_before = 1'b1;
  bit ring_rst_n_before = 1'b1;
  bit disturbed = 1'b0;
  bit alone_asserted [SPAN];
  bit alone_released [SPAN];
  bit both_asserted [SPAN];
  bit ring_asserted [SPAN];
  longint taken_in_rst = 0;

  always @(posedge clk) begin
    if (request != request_before) begin
      since = 0;
      disturbed = 1'b0;
    end else if (since < SPAN - 1) begin
      since++;
    end

    if (pending) begin
      if (rst_n_before && !rst_n && pin_ring_rst_n) alone_asserted[since] = 1'b1;
      if (!rst_n_before && rst_n && pin_ring_rst_n) alone_released[since] = 1'b1;
      if (rst_n_before && !rst_n && !pin_ring_rst_n) both_asserted[since] = 1'b1;
      if (ring_rst_n_before && !ring_rst_n) ring_asserted[since] = 1'b1;
    end
    if (!rst_n || !ring_rst_n) disturbed = 1'b1;
    if (pending_before && !pending && !disturbed && since < shortest) shortest = since;

    request_before = request;
    pending_before = pending;
    rst_n_before = rst_n;
    ring_rst_n_before = ring_rst_n;
  end

  always @(posedge ring_clk) begin
    if (!rst_n && write_take) taken_in_rst++;
  end

  function automatic string cycles(input bit hits [SPAN]);
    string text = "";
    for (int i = 0; i < SPAN; i++) begin
      if (hits[i]) text = {text, $sformatf(" %0d", i)};
    end
    return text;
  endfunction

  final begin
    $display("MEETING %s_writes_taken_in_rst %0d", KIND, taken_in_rst);
    $display("MEETING %s_handshake_cycles %0d", KIND, shortest);
    $display("MEETING %s_rst_n_asserted_at%s", KIND, cycles(alone_asserted));
    $display("MEETING %s_rst_n_released_at%s", KIND, cycles(alone_released));
    $display("MEETING %s_both_asserted_at%s", KIND, cycles(both_asserted));
    $display("MEETING %s_ring_rst_n_asserted_at%s", KIND, cycles(ring_asserted));
  end

endmodule

module tve_top_meeting (
  input logic clk,
  input logic ring_clk,
  input logic ring_rst_n,
  input logic ring_out_valid,
  input logic commit,
  input logic ring_busy
);

  longint commit_with_packets = 0;
  longint out_in_reset = 0;
  bit armed = 1'b0;

  always @(posedge clk) begin
    if (commit && ring_busy) commit_with_packets++;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n) armed = 1'b1;
    if (!ring_rst_n && armed && ring_out_valid) out_in_reset++;
  end

  final begin
    $display("MEETING commit_with_writes_in_ring %0d", commit_with_packets);
    $display("MEETING ring_out_valid_in_ring_rst %0d", out_in_reset);
  end

endmodule

// the reload of one slice station after rst_n, in clk cycles from the edge that first sees
// reload_request set, and the ring writes around its answer in ring_clk cycles
module tve_reload_meeting (
  input logic clk,
  input logic ring_clk,
  input logic pin_rst_n,
  input logic pin_ring_rst_n,
  input logic rst_n,
  input logic ring_rst_n,
  input logic reload_wanted,
  input logic reload_request,
  input logic reload_ring,
  input logic reload_answer,
  input logic follow,
  input logic request,
  input logic pending,
  input logic write_take,
  input logic marked_held,
  input logic marked_advance
);

  localparam int SPAN = 64;
  localparam int BEFORE = 3;
  localparam int AFTER = 6;

  int since = 0;
  int shortest = SPAN;
  bit open = 1'b0;
  bit answered = 1'b0;
  bit written = 1'b0;
  bit stale = 1'b0;
  longint now = 0;
  longint cut = -SPAN;
  bit request_before = 1'b0;
  bit reload_request_before = 1'b0;
  bit rst_n_before = 1'b1;
  bit pin_ring_rst_n_before = 1'b1;
  bit rst_n_asserted [SPAN];
  bit ring_asserted [SPAN];
  bit both_asserted [SPAN];
  bit held_before = 1'b0;
  longint held = 0;
  longint released = 0;
  longint freed_by_ring_reset = 0;

  // rst_n is taken where the station sees it, ring_rst_n at the pin, because the station
  // sees it only at ring_clk edges
  always @(posedge clk) begin
    now++;
    if (open) since++;
    // a request cut by rst_n can still be answered after the next release
    if (rst_n_before && !rst_n && reload_request_before) cut = now;
    if (reload_request && !reload_request_before) begin
      open = 1'b1;
      answered = 1'b0;
      written = 1'b0;
      stale = now - cut < SPAN;
      since = 0;
    end
    if (open && since < SPAN) begin
      if (rst_n_before && !rst_n && pin_ring_rst_n) rst_n_asserted[since] = 1'b1;
      if (rst_n_before && !rst_n && !pin_ring_rst_n) both_asserted[since] = 1'b1;
      if (pin_ring_rst_n_before && !pin_ring_rst_n && pin_rst_n) ring_asserted[since] = 1'b1;
    end
    if (!rst_n || (!pin_ring_rst_n && pin_rst_n)) begin
      open = 1'b0;
    end else if (open) begin
      // the length is taken from reloads that no write or earlier request met
      if (write_take) written = 1'b1;
      if (request != request_before) answered = 1'b1;
      if (answered && !pending && !reload_ring) begin
        if (!written && !stale && since < shortest) shortest = since;
        open = 1'b0;
      end
    end

    // marked beats held in the lane input, released by the reload or by a ring reset
    if (rst_n && marked_held && reload_wanted && !follow) held++;
    if (rst_n && held_before && marked_advance && !follow) released++;
    if (rst_n && held_before && marked_advance && follow) freed_by_ring_reset++;
    held_before = rst_n && marked_held;

    request_before = request;
    reload_request_before = reload_request;
    rst_n_before = rst_n;
    pin_ring_rst_n_before = pin_ring_rst_n;
  end

  longint ring_cycle = 0;
  longint answer_cycle = -SPAN;
  longint write_cycle = -SPAN;
  bit reload_ring_before = 1'b0;
  bit write_at [BEFORE + AFTER + 1];
  longint second_answers = 0;

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n) begin
      answer_cycle = -SPAN;
    end else begin
      // the first edge that sees reload_ring high is the one that answers, unless a write
      // is pending then
      if (reload_ring && !reload_ring_before) begin
        answer_cycle = ring_cycle;
        if (ring_cycle - write_cycle <= BEFORE)
          write_at[int'(write_cycle - ring_cycle) + BEFORE] = 1'b1;
      end
      if (write_take) begin
        write_cycle = ring_cycle;
        if (ring_cycle - answer_cycle <= AFTER)
          write_at[int'(ring_cycle - answer_cycle) + BEFORE] = 1'b1;
      end
      if (reload_answer && !reload_wanted) second_answers++;
    end
    reload_ring_before = reload_ring && ring_rst_n;
  end

  function automatic string cycles(input bit hits [SPAN]);
    string text = "";
    for (int i = 0; i < SPAN; i++) begin
      if (hits[i]) text = {text, $sformatf(" %0d", i)};
    end
    return text;
  endfunction

  final begin
    string text = "";
    for (int i = -BEFORE; i <= AFTER; i++) begin
      if (write_at[i + BEFORE]) text = {text, $sformatf(" %0d", i)};
    end
    $display("MEETING reload_cycles %0d", shortest);
    $display("MEETING reload_rst_n_asserted_at%s", cycles(rst_n_asserted));
    $display("MEETING reload_ring_rst_n_asserted_at%s", cycles(ring_asserted));
    $display("MEETING reload_both_asserted_at%s", cycles(both_asserted));
    $display("MEETING reload_write_at%s", text);
    $display("MEETING reload_marked_held %0d", held);
    $display("MEETING reload_marked_released %0d", released);
    $display("MEETING reload_marked_freed_by_ring_reset %0d", freed_by_ring_reset);
    $display("MEETING reload_second_answers %0d", second_answers);
  end

endmodule

bind tve_merge tve_merge_meeting u_meeting (
  .clk           (clk),
  .rst_n         (rst_n),
  .in_valid      (in_valid),
  .in_beat       (in_beat),
  .in_complete   (in_complete),
  .in_wait       (in_wait),
  .in_position   (in_position),
  .clearing      (clearing),
  .waiting       (waiting),
  .oldest        (oldest),
  .walk_want     (walk_due & groups[oldest[6:3]]),
  .walk_read     (walk_read),
  .read_valid    (read_valid),
  .read_op       (read_op),
  .read_index    (read_index),
  .read_enable   (read_valid & (read_op == 2'd2 || read_op == 2'd3)),
  .add_valid     (add_valid),
  .add_op        (add_op),
  .add_index     (add_index),
  .forward       (forward),
  .partner_found (partner_found),
  .found         (found),
  .write_enable  (write_valid),
  .write_index   (write_index),
  .west_up_valid (west_up_valid),
  .east_up_valid (east_up_valid),
  .dn_valid      ({east_dn_valid, west_dn_valid}),
  .dn_limit      ({east_dn_limit, west_dn_limit}),
  .dn_data       ({east_dn_data[9:0], west_dn_data[9:0]}),
  .limit         (limit)
);

bind tve_plane_sequencer tve_sequencer_meeting u_meeting (
  .clk          (clk),
  .rst_n        (rst_n),
  .limit_held   (sequence_valid & ~walk_end & walk_passed & (take_first | take_second) & ~walk_below),
  .mark_step    (mark_step != 2'd0),
  .mark_cell    (mark_cell[0]),
  .mark_bits    (mark_bits[0]),
  .return_grant (return_grant),
  .return_slot  (return_slot),
  .return_beat  (return_beat)
);

bind tve_edge_table tve_edge_table_meeting u_meeting (
  .clk                 (clk),
  .rst_n               (rst_n),
  .exec_kind           (exec_kind),
  .command_enable      (command_enable),
  .command_write       (command_write),
  .command_address     (command_address),
  .west_return_request (west_return_request),
  .east_return_request (east_return_request),
  .update_request      (update_request)
);

bind tve_reorder_fifo tve_reorder_meeting u_meeting (
  .clk           (clk),
  .rst_n         (rst_n),
  .stored        (stored),
  .write_request (write_request),
  .write_grant   (write_grant)
);

bind tve_ingress tve_ingress_meeting u_meeting (
  .clk     (clk),
  .rst_n   (rst_n),
  .commit  (commit),
  .pending (pending)
);

bind tve_top tve_station_meeting #(.KIND("commit")) u_west_meeting (
  .clk            (root_clk),
  .ring_clk       (root_ring_clk),
  .pin_ring_rst_n (ring_rst_n),
  .rst_n          (u_west_station.rst_n),
  .ring_rst_n     (u_west_station.ring_rst_n),
  .request        (u_west_station.g_handshake.request),
  .pending        (u_west_station.pending),
  .write_take     (u_west_station.write_take)
);

// slice 1 is the station that the reset sweeps of the resets case write to
bind tve_top tve_station_meeting #(.KIND("slice")) u_slice_meeting (
  .clk            (root_clk),
  .ring_clk       (root_ring_clk),
  .pin_ring_rst_n (ring_rst_n),
  .rst_n          (u_slice1.u_ring_station.rst_n),
  .ring_rst_n     (u_slice1.u_ring_station.ring_rst_n),
  .request        (u_slice1.u_ring_station.g_handshake.request),
  .pending        (u_slice1.u_ring_station.pending),
  .write_take     (u_slice1.u_ring_station.write_take)
);

bind tve_top tve_top_meeting u_meeting (
  .clk            (root_clk),
  .ring_clk       (root_ring_clk),
  .ring_rst_n     (ring_rst_n),
  .ring_out_valid (ring_out_valid),
  .commit         (commit),
  .ring_busy      (u_west_station.out_valid | u_west_station.skid_valid
                   | u_slice0.u_ring_station.out_valid | u_slice0.u_ring_station.skid_valid
                   | u_slice0.u_ring_station.pending
                   | u_slice1.u_ring_station.out_valid | u_slice1.u_ring_station.skid_valid
                   | u_slice1.u_ring_station.pending
                   | u_slice2.u_ring_station.out_valid | u_slice2.u_ring_station.skid_valid
                   | u_slice2.u_ring_station.pending
                   | u_slice3.u_ring_station.out_valid | u_slice3.u_ring_station.skid_valid
                   | u_slice3.u_ring_station.pending)
);

bind tve_top tve_reload_meeting u_reload_meeting (
  .clk            (root_clk),
  .ring_clk       (root_ring_clk),
  .pin_rst_n      (rst_n),
  .pin_ring_rst_n (ring_rst_n),
  .rst_n          (u_slice1.u_ring_station.rst_n),
  .ring_rst_n     (u_slice1.u_ring_station.ring_rst_n),
  .reload_wanted  (u_slice1.u_ring_station.g_handshake.g_reload.reload_wanted),
  .reload_request (u_slice1.u_ring_station.g_handshake.g_reload.reload_request),
  .reload_ring    (u_slice1.u_ring_station.g_handshake.g_reload.reload_ring),
  .reload_answer  (u_slice1.u_ring_station.reload_answer),
  .follow         (u_slice1.u_ring_station.g_handshake.follow),
  .request        (u_slice1.u_ring_station.g_handshake.request),
  .pending        (u_slice1.u_ring_station.pending),
  .write_take     (u_slice1.u_ring_station.write_take),
  .marked_held    (u_slice1.u_lane_in.beat_present & u_slice1.u_lane_in.hold),
  .marked_advance (u_slice1.u_lane_in.advance & u_slice1.u_lane_in.beat_switch)
);
