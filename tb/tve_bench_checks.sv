module tve_bank_access_check #(
  parameter int LIMIT = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] exec_kind,
  input  logic [1:0] exec_step,
  input  logic [5:0] command_enable,
  input  logic       release_oldest
);

  localparam logic [3:0] OP_UPDATE = 4'd2;
  localparam logic [3:0] OP_RETIRE = 4'd3;
  localparam logic [3:0] OP_PLACE = 4'd4;
  localparam int NODES = 512;

  // nodes are updated, taken and released in one order, so each is known by its count
  int unsigned updates;
  int unsigned takes;
  int unsigned releases;
  int unsigned largest = 0;
  logic [3:0] accesses [6][NODES];
  int unsigned limit = LIMIT;

  initial void'($value$plusargs("bank_access_limit=%d", limit));

  always @(posedge clk) begin
    int unsigned node;
    bit owned;

    if (!rst_n) begin
      updates = 0;
      takes = 0;
      releases = 0;
    end else begin
      owned = 1'b1;
      node = 0;
      case (exec_kind)
        OP_UPDATE: node = exec_step == 2'd0 ? updates : updates - 1;
        OP_RETIRE: node = exec_step == 2'd0 ? takes : takes - 1;
        OP_PLACE: node = releases;
        default: owned = 1'b0;
      endcase
      node = node % NODES;

      if (exec_kind == OP_UPDATE && exec_step == 2'd0) begin
        for (int bank = 0; bank < 6; bank++)
          accesses[bank][node] = 4'(command_enable[bank]);
      end else if (owned) begin
        for (int bank = 0; bank < 6; bank++)
          accesses[bank][node] = accesses[bank][node] + 4'(command_enable[bank]);
      end

      if (owned) begin
        for (int bank = 0; bank < 6; bank++) begin
          assert (accesses[bank][node] <= 4'(limit))
            else $error("%m: node %0d made %0d accesses in bank %0d, limit %0d",
                        node, accesses[bank][node], bank, limit);
          if (int'(accesses[bank][node]) > largest) begin
            largest = accesses[bank][node];
            $display("%m: %0d accesses in one bank for one node", largest);
          end
        end
      end

      if (exec_kind == OP_UPDATE && exec_step == 2'd0)
        updates++;
      if (exec_kind == OP_RETIRE && exec_step == 2'd0)
        takes++;
      if (release_oldest)
        releases++;
    end
  end

endmodule

module tve_merge_beat_check (
  input  logic clk,
  input  logic rst_n,
  input  logic west_up_valid,
  input  logic east_up_valid,
  input  logic in_beat,
  input  logic walk_read,
  input  logic west_dn_valid,
  input  logic west_dn_limit,
  input  logic east_dn_valid,
  input  logic east_dn_limit
);

  bit armed = 1'b0;

  // An arriving beat and a release read in one cycle would give two returns in one down cycle,
  // so the walker must yield to every data beat in the input register.
  // nothing is checked before the first reset, whatever the start state
  always_ff @(posedge clk) begin
    if (!rst_n) armed <= 1'b1;
    if (rst_n && armed) begin
      assert (!(west_up_valid && east_up_valid))
        else $error("%m: west and east beats in one cycle");
      assert (!(in_beat && walk_read))
        else $error("%m: arriving beat and release read in one cycle");
      assert (!(west_dn_valid && west_dn_limit))
        else $error("%m: return and limit to the west side in one cycle");
      assert (!(east_dn_valid && east_dn_limit))
        else $error("%m: return and limit to the east side in one cycle");
    end
  end

endmodule

module tve_return_queue_check #(
  parameter int DEPTH = 4,
  parameter int CAP = 4,
  parameter int POINTER_BITS = 3,
  parameter int COUNT_BITS = 3
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [POINTER_BITS-1:0] queue_head,
  input  logic [POINTER_BITS-1:0] queue_tail,
  input  logic [COUNT_BITS-1:0]   outstanding
);

  int unsigned depth = DEPTH;
  int unsigned deepest = 0;
  logic [POINTER_BITS-1:0] used;
  bit armed = 1'b0;

  initial void'($value$plusargs("return_queue_depth=%d", depth));

  assign used = queue_tail - queue_head;

  // nothing is checked before the first reset, whatever the start state
  always_ff @(posedge clk) begin
    if (!rst_n) armed <= 1'b1;
    if (rst_n && armed) begin
      assert (int'(used) <= depth)
        else $error("%m: return queue holds %0d, depth %0d", used, depth);
      assert (int'(outstanding) <= CAP)
        else $error("%m: %0d data beats outstanding, cap %0d", outstanding, CAP);
      if (int'(used) > deepest) begin
        deepest = used;
        $display("%m: %0d returns queued", deepest);
      end
    end
  end

endmodule

// Beats are matched to returns by running position on each boundary. A beat completes at once
// when the other side has passed its position by the time it reaches the merge input register,
// one cycle after the up register. Its round trip runs from the up register to the input
// register of its return in the sending slice. A waiting beat returns either with the other
// side's completing beat at its position, in the same cycle, or later from the release walker.
// A released completion is also timed from the first beat of the other side whose release bound
// covers its position, p for a progress beat at p and p - 1 for a data beat at p.
module tve_round_trip_check #(
  parameter int BOUND = 9,
  parameter int RELEASE_BOUND = 373
) (
  input  logic              clk,
  input  logic [2:0]        rst_n,
  input  logic [2:0]        west_up_valid,
  input  logic [2:0][9:0]   west_up_position,
  input  logic [2:0]        west_up_data,
  input  logic [2:0]        east_up_valid,
  input  logic [2:0][9:0]   east_up_position,
  input  logic [2:0]        east_up_data,
  input  logic [2:0]        west_in_valid,
  input  logic [2:0][9:0]   west_in_position,
  input  logic [2:0]        east_in_valid,
  input  logic [2:0][9:0]   east_in_position
);

  typedef enum int { COMPLETING, WAITING, PAIRED } beat_kind_t;

  typedef struct {
    longint     sent;
    beat_kind_t kind;
    longint     covered;
    int         cover_position;
  } beat_t;

  int unsigned bound = BOUND;
  int unsigned release_bound = RELEASE_BOUND;
  longint      cycle = 0;
  // delete(index) on a nested associative array clears all of it in the simulator (5.046),
  // so all open beats share one array keyed by boundary, side and position.
  beat_t       open [int];
  logic [9:0]  passed [3][2];
  int unsigned round_trip_max [3];
  longint      completing [3];
  longint      paired [3];
  longint      released [3];
  longint      released_total [3];
  int unsigned released_max [3];
  beat_t       longest [3];
  int          longest_key [3];
  longint      longest_return [3];
  longint      from_release_total [3];
  int unsigned from_release_max [3];
  // waiting beats of each boundary and side that no beat of the other side has covered yet,
  // in the order sent, which is position order
  // rings are used because push_back on a queue of an unpacked array, indexed from a task
  // argument, replaces the whole queue in the simulator (5.046)
  int          uncovered [6][1024];
  int unsigned uncovered_head [6];
  int unsigned uncovered_tail [6];
  int unsigned failures = 0;

  initial begin
    void'($value$plusargs("round_trip_bound=%d", bound));
    void'($value$plusargs("release_delay_bound=%d", release_bound));
    for (int b = 0; b < 3; b++) begin
      round_trip_max[b] = 0;
      completing[b] = 0;
      paired[b] = 0;
      released[b] = 0;
      released_total[b] = 0;
      released_max[b] = 0;
      longest_key[b] = -1;
      from_release_total[b] = 0;
      from_release_max[b] = 0;
    end
  end

  function automatic string side_name(input int side);
    return side == 0 ? "west" : "east";
  endfunction

  function automatic int key(input int b, input int side, input int position);
    return (b * 2 + side) * 1024 + position;
  endfunction

  task automatic report(input int b, input string message);
    failures++;
    $display("ROUND TRIP FAIL boundary %0d cycle %0d: %s", b, cycle, message);
  endtask

  task automatic take_return(input int b, input int side, input int position, input bit partner);
    beat_t beat;
    int unsigned delay;
    if (!open.exists(key(b, side, position))) begin
      report(b, $sformatf("%s return at %0d matches no beat", side_name(side), position));
      return;
    end
    beat = open[key(b, side, position)];
    open.delete(key(b, side, position));
    delay = int'(cycle - beat.sent);
    case (beat.kind)
      COMPLETING: begin
        completing[b]++;
        if (delay > round_trip_max[b])
          round_trip_max[b] = delay;
        if (delay > bound)
          report(b, $sformatf("%s beat at %0d took %0d cycles, bound %0d", side_name(side),
                              position, delay, bound));
      end
      PAIRED: begin
        paired[b]++;
        if (!partner)
          report(b, $sformatf("%s beat at %0d returned without its pair", side_name(side),
                              position));
      end
      default: begin
        released[b]++;
        released_total[b] += delay - 1;
        if (delay - 1 > released_max[b]) begin
          released_max[b] = delay - 1;
          longest[b] = beat;
          longest_key[b] = key(b, side, position);
          longest_return[b] = cycle;
        end

        if (beat.covered < 0) begin
          report(b, $sformatf("%s beat at %0d released before a beat of the other side covered it",
                              side_name(side), position));
          return;
        end
        delay = int'(cycle - beat.covered);
        from_release_total[b] += delay;
        if (delay > from_release_max[b])
          from_release_max[b] = delay;
        if (delay > release_bound)
          report(b, $sformatf("%s beat at %0d released %0d cycles after %s beat %0d, bound %0d",
                              side_name(side), position, delay, side_name(1 - side),
                              beat.cover_position, release_bound));
      end
    endcase
  endtask

  task automatic mark_covered(input int b, input int side, input int position,
                              input logic [9:0] reach);
    int         ring;
    int         waiting;
    logic [9:0] margin;
    ring = b * 2 + side;
    while (uncovered_head[ring] != uncovered_tail[ring]) begin
      waiting = uncovered[ring][uncovered_head[ring] % 1024];
      margin = reach - 10'(waiting);
      if (margin[9])
        break;
      uncovered_head[ring]++;
      if (open.exists(key(b, side, waiting)) && open[key(b, side, waiting)].kind == WAITING) begin
        open[key(b, side, waiting)].covered = cycle;
        open[key(b, side, waiting)].cover_position = position;
      end
    end
  endtask

  task automatic take_beat(input int b, input int side, input int position, input bit data);
    logic [9:0] margin;
    int         ring;
    beat_t beat;
    margin = passed[b][1 - side] - 10'(position);
    passed[b][side] = 10'(position);
    mark_covered(b, 1 - side, position, data ? 10'(position - 1) : 10'(position));
    if (!data)
      return;
    if (open.exists(key(b, side, position))) begin
      report(b, $sformatf("%s sent %0d again before its return", side_name(side), position));
      return;
    end
    beat.sent = cycle;
    beat.kind = margin[9] ? WAITING : COMPLETING;
    beat.covered = -1;
    beat.cover_position = -1;

    // a pair leaves the other side's uncovered beats, where it can only be the oldest
    ring = b * 2 + 1 - side;
    if (beat.kind == COMPLETING && open.exists(key(b, 1 - side, position))) begin
      open[key(b, 1 - side, position)].kind = PAIRED;
      if (uncovered_head[ring] != uncovered_tail[ring]
          && uncovered[ring][uncovered_head[ring] % 1024] == position)
        uncovered_head[ring]++;
    end

    ring = b * 2 + side;
    if (beat.kind == WAITING) begin
      uncovered[ring][uncovered_tail[ring] % 1024] = position;
      uncovered_tail[ring]++;
    end
    open[key(b, side, position)] = beat;
  endtask

  always @(posedge clk) begin
    cycle++;
    for (int b = 0; b < 3; b++) begin
      if (rst_n[b] !== 1'b1) begin
        if (open.num() != 0)
          for (int position = 0; position < 1024; position++) begin
            open.delete(key(b, 0, position));
            open.delete(key(b, 1, position));
          end
        passed[b][0] = 10'h3ff;
        passed[b][1] = 10'h3ff;
        for (int side = 0; side < 2; side++) begin
          uncovered_head[b * 2 + side] = 0;
          uncovered_tail[b * 2 + side] = 0;
        end
        continue;
      end
      if (west_in_valid[b])
        take_return(b, 0, west_in_position[b],
                    east_in_valid[b] && east_in_position[b] == west_in_position[b]);
      if (east_in_valid[b])
        take_return(b, 1, east_in_position[b],
                    west_in_valid[b] && west_in_position[b] == east_in_position[b]);
      if (west_up_valid[b])
        take_beat(b, 0, west_up_position[b], west_up_data[b]);
      if (east_up_valid[b])
        take_beat(b, 1, east_up_position[b], east_up_data[b]);
    end
  end

  final begin
    foreach (open[index])
      report(index / 2048, $sformatf("%s beat at %0d, sent in cycle %0d, never returned",
                                     side_name(index / 1024 % 2), index % 1024, open[index].sent));
    for (int b = 0; b < 3; b++) begin
      $display("FIGURE completing_beats_boundary%0d %0d", b, completing[b]);
      if (completing[b] > 0)
        $display("FIGURE round_trip_max_boundary%0d %0d", b, round_trip_max[b]);
      $display("FIGURE paired_waiting_beats_boundary%0d %0d", b, paired[b]);
      $display("FIGURE released_completions_boundary%0d %0d", b, released[b]);
      if (released[b] > 0) begin
        $display("FIGURE released_delay_max_boundary%0d %0d", b, released_max[b]);
        $display("FIGURE released_delay_mean_boundary%0d %0.1f", b,
                 real'(released_total[b]) / real'(released[b]));
        $display("FIGURE released_from_release_max_boundary%0d %0d", b, from_release_max[b]);
        $display("FIGURE released_from_release_mean_boundary%0d %0.1f", b,
                 real'(from_release_total[b]) / real'(released[b]));
        $display("%m: longest release wait on boundary %0d: %s beat at %0d sent in cycle %0d, %s",
                 b, side_name(longest_key[b] / 1024 % 2), longest_key[b] % 1024, longest[b].sent,
                 $sformatf("covered by the %s beat at %0d in cycle %0d, returned in cycle %0d",
                           side_name(1 - longest_key[b] / 1024 % 2), longest[b].cover_position,
                           longest[b].covered, longest_return[b]));
      end
    end
    $display("ROUND TRIP %s", failures == 0 ? "PASS" : "FAIL");
  end

endmodule

// no lane beat crosses into a slice in reset, although its registered ready falls one edge late
module tve_lane_reset_check (
  input logic clk,
  input logic rst_n,
  input logic pt_valid,
  input logic pt_ready
);

  longint ready_in_reset = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      assert (!(pt_valid && pt_ready))
        else $error("%m: a lane beat crosses into the slice while it is in reset");
      if (pt_ready) ready_in_reset++;
    end
  end

  final $display("FIGURE lane_ready_in_reset %m %0d", ready_in_reset);

endmodule

bind tve_edge_table tve_bank_access_check u_bank_access_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .exec_kind      (exec_kind),
  .exec_step      (exec_step),
  .command_enable (command_enable),
  .release_oldest (u_retire.release_oldest)
);

bind tve_merge tve_merge_beat_check u_merge_beat_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .west_up_valid (west_up_valid),
  .east_up_valid (east_up_valid),
  .in_beat       (in_beat),
  .walk_read     (walk_read),
  .west_dn_valid (west_dn_valid),
  .west_dn_limit (west_dn_limit),
  .east_dn_valid (east_dn_valid),
  .east_dn_limit (east_dn_limit)
);

bind tve_plane_sequencer tve_return_queue_check #(
  .DEPTH        ($size(queue)),
  .CAP          (int'(OUTSTANDING_CAP)),
  .POINTER_BITS ($bits(queue_head)),
  .COUNT_BITS   ($bits(outstanding))
) u_return_queue_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .queue_head  (queue_head),
  .queue_tail  (queue_tail),
  .outstanding (outstanding)
);

bind tve_top tve_round_trip_check u_round_trip_check (
  .clk              (root_clk),
  .rst_n            ({top_rst_n & slice_rst_n[2] & slice_rst_n[3],
                      top_rst_n & slice_rst_n[1] & slice_rst_n[2],
                      top_rst_n & slice_rst_n[0] & slice_rst_n[1]}),
  .west_up_valid    (be_up_valid),
  .west_up_position ({be_up_data[2][9:0], be_up_data[1][9:0], be_up_data[0][9:0]}),
  .west_up_data     ({be_up_data[2][15] | be_up_data[2][43], be_up_data[1][15] | be_up_data[1][43],
                      be_up_data[0][15] | be_up_data[0][43]}),
  .east_up_valid    (bw_up_valid[3:1]),
  .east_up_position ({bw_up_data[3][9:0], bw_up_data[2][9:0], bw_up_data[1][9:0]}),
  .east_up_data     ({bw_up_data[3][15] | bw_up_data[3][43], bw_up_data[2][15] | bw_up_data[2][43],
                      bw_up_data[1][15] | bw_up_data[1][43]}),
  .west_in_valid    ({u_slice2.u_edge_table.u_east.input_valid,
                      u_slice1.u_edge_table.u_east.input_valid,
                      u_slice0.u_edge_table.u_east.input_valid}),
  .west_in_position ({u_slice2.u_edge_table.u_east.input_data[9:0],
                      u_slice1.u_edge_table.u_east.input_data[9:0],
                      u_slice0.u_edge_table.u_east.input_data[9:0]}),
  .east_in_valid    ({u_slice3.u_edge_table.u_west.input_valid,
                      u_slice2.u_edge_table.u_west.input_valid,
                      u_slice1.u_edge_table.u_west.input_valid}),
  .east_in_position ({u_slice3.u_edge_table.u_west.input_data[9:0],
                      u_slice2.u_edge_table.u_west.input_data[9:0],
                      u_slice1.u_edge_table.u_west.input_data[9:0]})
);

bind tve_slice tve_lane_reset_check u_lane_reset_check (
  .clk      (clk),
  .rst_n    (rst_n),
  .pt_valid (pt_valid),
  .pt_ready (pt_ready)
);
