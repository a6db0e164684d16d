module tve_rec_out_formal
  import tve_pkg::*;
(
  input  logic                clk,

  // choices of the edge table, the retire engine and the centroid
  input  logic                choose_start,
  input  logic                choose_push,
  input  logic                choose_end,
  input  logic                choose_offer,
  input  logic                choose_done,
  input  logic                choose_known,
  input  logic                choose_valid,
  input  logic                choose_stale_frame,
  input  logic                choose_bound,
  input  logic                choose_quiet,
  input  logic                rec_ready
);

  localparam int DEPTH = 3;
  localparam int DRAIN_CYCLES = 40;

  logic init = 1'b1;
  logic rst_n;

  assign rst_n = !init;

  always_ff @(posedge clk)
    init <= 1'b0;

  // upstream frames, counted from reset
  logic       started = 1'b0;
  logic [2:0] frame = 3'd0;
  logic       ended = 1'b0;

  // nodes in the pending store and the retire engine, oldest first
  logic [1:0] stored = 2'd0;
  logic [DEPTH-1:0][2:0] stored_frame = '0;

  // node in the centroid: 0 empty, 1 busy, 2 offered to the record output
  logic [1:0] centroid = 2'd0;
  logic [2:0] centroid_frame = 3'd0;

  // both marker registers of the edge table
  logic                next_valid = 1'b0;
  logic                next_frame = 1'b0;
  logic                next_end = 1'b0;
  logic                next_current = 1'b0;
  logic [KEY_BITS-1:0] next_bound = '0;
  logic                marker_valid = 1'b0;
  logic                marker_frame = 1'b0;
  logic                marker_end = 1'b0;
  logic                marker_current = 1'b0;
  logic [KEY_BITS-1:0] marker_bound = '0;

  logic quiet = 1'b0;
  logic [5:0] quiet_cycles = 6'd0;

  logic                node_ready;
  logic                node_pending;
  logic [1:0]          closed_frames;
  logic                rec_valid;
  logic [REC_BITS-1:0] rec_data;

  // environment decisions
  logic offer;
  logic older_done;
  logic may_start;
  logic start;
  logic push;
  logic finish;
  logic take;
  logic [2:0] push_frame;

  always_comb begin
    offer = !init && stored != 2'd0 && (choose_offer || quiet);
    older_done = 1'b1;
    for (int i = 0; i < DEPTH; i++)
      if (i < int'(stored) && stored_frame[i] != frame)
        older_done = 1'b0;
    // a new frame waits until the record output has closed the frame before the current one
    may_start = !started || (ended && frame[1:0] - closed_frames != 2'd1);
    start = !init && !quiet && choose_start && may_start;
    push_frame = (start && started) ? frame + 3'd1 : frame;
    push = !init && !quiet && choose_push && stored != 2'(DEPTH) && (start || (started && !ended));
    // once quiet, the upstream starts and ends no frame, as when the end of its current frame
    // waits on other slices, and only drains its nodes
    finish = !quiet && !start && !push && started && !ended && older_done && choose_end;
    take = offer && centroid == 2'd0;
  end

  assign node_pending = centroid != 2'd0 || offer;

  always_ff @(posedge clk) begin
    if (start) begin
      started <= 1'b1;
      frame <= push_frame;
      ended <= 1'b0;
    end
    if (finish)
      ended <= 1'b1;

    if (take) begin
      for (int i = 0; i < DEPTH - 1; i++)
        stored_frame[i] <= stored_frame[i + 1];
      if (push)
        stored_frame[int'(stored) - 1] <= push_frame;
      else
        stored <= stored - 2'd1;
    end else if (push) begin
      stored_frame[stored] <= push_frame;
      stored <= stored + 2'd1;
    end

    if (take) begin
      centroid <= 2'd1;
      centroid_frame <= stored_frame[0];
    end else if (centroid == 2'd1 && (choose_done || quiet)) begin
      centroid <= 2'd2;
    end else if (centroid == 2'd2 && node_ready) begin
      centroid <= 2'd0;
    end

    // the oldest stored node, else the frame's progress or its end; an unloaded head shows
    // the frame bit of whatever record the head register held before; the current flag is set
    // when the marker shows the upstream's current frame with no node of an earlier one stored
    if (stored != 2'd0) begin
      next_valid <= choose_known && choose_valid;
      next_frame <= choose_known ? stored_frame[0][0] : choose_stale_frame;
      next_end <= 1'b0;
      next_current <= started && choose_known && stored_frame[0][0] == frame[0];
    end else begin
      next_valid <= started && (choose_valid || ended);
      next_frame <= frame[0];
      next_end <= started && ended;
      next_current <= started;
    end
    next_bound <= KEY_BITS'(choose_bound);
    marker_valid <= next_valid;
    marker_frame <= next_frame;
    marker_end <= next_end;
    marker_current <= next_current;
    marker_bound <= next_bound;

    if (choose_quiet)
      quiet <= 1'b1;
    if (quiet && quiet_cycles != 6'(DRAIN_CYCLES))
      quiet_cycles <= quiet_cycles + 6'd1;
  end

  tve_rec_out u_rec_out (
    .clk               (clk),
    .rst_n             (rst_n),
    .node_valid        (centroid == 2'd2),
    .node_ready        (node_ready),
    .node_x            (6'd0),
    .node_y            (6'd0),
    .node_z            (6'd0),
    .node_frame        (centroid_frame[0]),
    .node_point_count  (16'd1),
    .node_has_vertices (1'b0),
    .node_residual     ('0),
    .node_present      (12'd0),
    .node_vertex       ('0),
    .node_pending      (node_pending),
    .marker_valid      (marker_valid),
    .marker_frame      (marker_frame),
    .marker_bound      (marker_bound),
    .marker_frame_end  (marker_end),
    .marker_current    (marker_current),
    .closed_frames     (closed_frames),
    .rec_valid         (rec_valid),
    .rec_data          (rec_data),
    .rec_ready         (rec_ready)
  );

  // records sent, and nodes of each frame not yet sent
  logic [2:0]         sent_frames = 3'd0;
  logic [3:0][2:0]    owed = '0;
  logic               segment_owed = 1'b0;
  logic               held = 1'b0;
  logic [REC_BITS-1:0] held_data = '0;

  logic [1:0] record_type;
  logic       record_parity;
  logic       frame_end_record;
  logic       sent;

  assign record_type = rec_data[63:62];
  assign record_parity = rec_data[50];
  assign frame_end_record = record_type == REC_MARKER && rec_data[18];
  assign sent = !init && rec_valid && rec_ready;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      logic [2:0] count;
      count = owed[k];
      if (push && push_frame[1:0] == 2'(k))
        count = count + 3'd1;
      if (sent && record_type == REC_NODE && sent_frames[1:0] == 2'(k))
        count = count - 3'd1;
      owed[k] <= count;
    end
    if (sent) begin
      if (record_type == REC_NODE)
        segment_owed <= 1'b1;
      else if (record_type == REC_SEGMENT)
        segment_owed <= 1'b0;
      if (frame_end_record)
        sent_frames <= sent_frames + 3'd1;
    end
    held <= !init && rec_valid && !rec_ready;
    held_data <= rec_data;
  end

  always_comb begin
    if (quiet)
      assume (rec_ready);
  end

  // how each frame end was found
  logic [1:0] closed_before = 2'd0;
  logic       node_waits = 1'b0;
  logic       marker_moved_on = 1'b0;
  logic       marker_ended = 1'b0;
  logic       marker_current_only = 1'b0;

  logic       checking = 1'b0;

  always_ff @(posedge clk) begin
    checking <= !init;
    closed_before <= closed_frames;
    node_waits <= centroid == 2'd2 && centroid_frame[0] != closed_frames[0];
    marker_moved_on <= marker_frame != closed_frames[0] && !marker_end;
    marker_ended <= marker_frame == closed_frames[0] && marker_end;
    marker_current_only <= marker_frame != closed_frames[0] && marker_current && !marker_valid
                           && !marker_end;
  end

  always_comb begin
    if (checking && closed_frames != closed_before) begin
      cover (node_waits);
      cover (marker_moved_on);
      cover (marker_ended);
      cover (marker_current_only);
    end
    cover (sent_frames == 3'd4);
    cover (frame + 3'd1 - sent_frames == 3'd3);
    cover (quiet_cycles == 6'(DRAIN_CYCLES) && sent_frames == 3'd3);
  end

  always_comb begin
    if (!init) begin
      // the upstream runs at most two frames ahead of the records sent, and never behind them
      assert (frame + 3'd1 - sent_frames <= 3'd3);
      assert (started || sent_frames == 3'd0);
      assert (closed_frames == sent_frames[1:0] + 2'(rec_valid && frame_end_record));

      // a record leaves only as the handshake allows
      if (held)
        assert (rec_valid && rec_data == held_data);

      if (rec_valid) begin
        assert (record_type != 2'd0);
        assert (record_parity == sent_frames[0]);
        // a segment record follows its node record, and nothing else does
        assert ((record_type == REC_SEGMENT) == segment_owed);
        if (record_type == REC_NODE)
          assert (owed[sent_frames[1:0]] != 3'd0);
        if (record_type == REC_MARKER && !rec_data[18])
          assert (rec_data[19]);
        // a frame ends only after its last node, once the upstream has ended it or moved on
        if (frame_end_record) begin
          assert (owed[sent_frames[1:0]] == 3'd0);
          assert (frame != sent_frames || ended);
        end
      end

      // with the upstream drained and rec_ready high, every frame it ended is closed, also
      // when its next frame has started and does not end
      if (quiet_cycles == 6'(DRAIN_CYCLES)) begin
        assert (sent_frames == (started ? frame + 3'(ended) : 3'd0));
        // an open frame's bound may still move in this harness, so only its position markers
        // may leave
        if (started && !ended)
          assert (!rec_valid || (record_type == REC_MARKER && !frame_end_record));
        else
          assert (!rec_valid);
      end
    end
  end

endmodule
