`timescale 1ns / 100ps

module tve_lane_in_tb;
  import tve_pkg::*;

  typedef struct packed {
    logic [2:0] frame_log2;
    logic [2:0] edge_log2;
    logic [1:0] threshold;
    logic [1:0] vertex_bits;
  } settings_t;

  typedef struct packed {
    logic [COORD_BITS-1:0]  x;
    logic [COORD_BITS-1:0]  y;
    logic [COORD_BITS-1:0]  z;
    logic [OFFSET_BITS-1:0] ox;
    logic [OFFSET_BITS-1:0] oy;
    logic [OFFSET_BITS-1:0] oz;
    logic                   point;
    logic                   start;
    logic                   close_before;
    logic                   close_after;
    logic                   frame_end;
    settings_t              settings;
  } decoded_t;

  localparam settings_t RESET_SETTINGS = '{3'd2, 3'd3, 2'd1, 2'd2};
  localparam settings_t SHADOW_A = '{3'd3, 3'd2, 2'd0, 2'd1};
  localparam settings_t SHADOW_B = '{3'd4, 3'd4, 2'd3, 2'd3};
  localparam int STRIP_X = 1;
  localparam int DRAIN_LIMIT = 200;
  localparam int MAX_REPORTS = 12;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 pt_valid = 1'b0;
  logic [LANE_BITS-1:0] pt_data = '0;
  logic                 pt_ready;
  settings_t            shadow = SHADOW_A;
  logic                 reloaded = 1'b1;
  logic                 out_valid;
  logic                 out_ready = 1'b1;
  logic                 order_error;
  decoded_t             out_beat;

  always #5 clk = ~clk;

  tve_lane_in dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .pt_valid           (pt_valid),
    .pt_data            (pt_data),
    .pt_ready           (pt_ready),
    .shadow_frame_log2  (shadow.frame_log2),
    .shadow_edge_log2   (shadow.edge_log2),
    .shadow_threshold   (shadow.threshold),
    .shadow_vertex_bits (shadow.vertex_bits),
    .reloaded           (reloaded),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_x              (out_beat.x),
    .out_y              (out_beat.y),
    .out_z              (out_beat.z),
    .out_ox             (out_beat.ox),
    .out_oy             (out_beat.oy),
    .out_oz             (out_beat.oz),
    .out_point          (out_beat.point),
    .out_start          (out_beat.start),
    .out_close_before   (out_beat.close_before),
    .out_close_after    (out_beat.close_after),
    .out_frame_end      (out_beat.frame_end),
    .out_frame_log2     (out_beat.settings.frame_log2),
    .out_edge_log2      (out_beat.settings.edge_log2),
    .out_threshold      (out_beat.settings.threshold),
    .out_vertex_bits    (out_beat.settings.vertex_bits),
    .order_error        (order_error)
  );

  string test_name = "none";
  string step = "";
  int    cycles;
  int    errors;

  task automatic fail(string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("%s: error in cycle %0d%s: %s", test_name, cycles, step, message);
  endtask

  // stimulus wanted for the coming cycle
  logic      want_rst_n = 1'b0;
  logic      want_reloaded = 1'b1;
  logic      want_out_ready = 1'b1;
  settings_t want_shadow = SHADOW_A;
  logic      offering = 1'b1;
  logic [LANE_BITS-1:0] source [$];
  int        serial;

  function automatic logic [LANE_BITS-1:0] lane_beat(int y, int z, bit first, bit last,
                                                     bit frame_end, bit marked);
    logic [LANE_BITS-1:0] beat = '0;
    beat[5:0] = 6'(STRIP_X);
    beat[11:6] = 6'(y);
    beat[17:12] = 6'(z);
    beat[22:18] = 5'(serial % 4);
    beat[27:23] = 5'((serial / 4) % 4);
    beat[32:28] = 5'((serial / 16) % 4);
    beat[LANE_FIRST] = first;
    beat[LANE_LAST] = last;
    beat[LANE_FRAME_END] = frame_end;
    beat[LANE_POINT_VALID] = 1'b1;
    beat[LANE_SWITCH] = marked;
    serial++;
    return beat;
  endfunction

  // nodes in increasing key order within one strip: bit 0 and 2 of the node
  // index go to y, bits 1 and 3 to z
  function automatic void add_frame(int nodes, int points, bit marked);
    for (int node = 0; node < nodes; node++) begin
      for (int point = 0; point < points; point++) begin
        source.push_back(lane_beat(int'({node[2], node[0]}), int'({node[3], node[1]}),
                                   point == 0, point == points - 1,
                                   node == nodes - 1 && point == points - 1,
                                   marked && node == 0 && point == 0));
      end
    end
  endfunction

  function automatic decoded_t decode(logic [LANE_BITS-1:0] beat, settings_t settings);
    decoded_t result;
    result.x = beat[5:0];
    result.y = beat[11:6];
    result.z = beat[17:12];
    result.ox = beat[22:18];
    result.oy = beat[27:23];
    result.oz = beat[32:28];
    result.point = beat[LANE_POINT_VALID];
    result.start = beat[LANE_FIRST];
    result.close_before = 1'b0;
    result.close_after = beat[LANE_LAST] | beat[LANE_FRAME_END];
    result.frame_end = beat[LANE_FRAME_END];
    result.settings = settings;
    return result;
  endfunction

  function automatic string show(decoded_t beat);
    return $sformatf("(%0d,%0d,%0d)+(%0d,%0d,%0d) start %0d close %0d/%0d end %0d cfg %0d/%0d/%0d/%0d",
                     beat.x, beat.y, beat.z, beat.ox, beat.oy, beat.oz, beat.start,
                     beat.close_before, beat.close_after, beat.frame_end,
                     beat.settings.frame_log2, beat.settings.edge_log2,
                     beat.settings.threshold, beat.settings.vertex_bits);
  endfunction

  // events that the tests must reach
  typedef enum int {
    EV_FULL, EV_READY_FALL, EV_READY_RISE, EV_DIRECT, EV_SECOND_STAYS, EV_MARKED_HELD,
    EV_HELD_BEHIND, EV_RELEASE, EV_SWITCH, EV_UNMARKED_LOW, EV_RESET_TAKE, EV_RESET_MARKED,
    EV_COUNT
  } event_t;

  int reached [EV_COUNT];

  function automatic void require(event_t required);
    if (reached[required] == 0) begin
      errors++;
      $display("%s: error: %s never reached", test_name, required.name());
    end
  endfunction

  // scoreboard state, kept from what the lane input actually took
  logic [LANE_BITS-1:0] pending [$];
  logic [LANE_BITS-1:0] cleared [$];
  settings_t active = RESET_SETTINGS;
  bit        known;
  bit        first_release;
  bit        order_seen;
  bit        marked_waited;
  bit        ready_early;

  logic      pre_rst_n, pre_reloaded, pre_taken;
  bit        free, expect_valid, expect_load, from_empty, head_marked, head_exists;
  decoded_t  expect_beat;
  int        held_before;

  // edge monitor
  time edge_time;
  always @(posedge clk) edge_time = $time;
  always @(pt_ready) begin
    if (known && $time != edge_time)
      fail($sformatf("pt_ready changed to %b at %0t, away from a clock edge", pt_ready, $time));
  end

  task automatic predict();
    pre_rst_n = rst_n;
    pre_reloaded = reloaded;
    pre_taken = pt_valid && pt_ready;
    expect_load = 1'b0;
    from_empty = 1'b0;
    head_marked = 1'b0;
    head_exists = 1'b0;

    if (!rst_n) begin
      bit marked_inside = pre_taken && pt_data[LANE_SWITCH];
      foreach (pending[i]) if (pending[i][LANE_SWITCH]) marked_inside = 1'b1;
      if (known && pre_taken) reached[EV_RESET_TAKE]++;
      if (known && marked_inside) reached[EV_RESET_MARKED]++;
      foreach (pending[i]) cleared.push_back(pending[i]);
      pending.delete();
      active = RESET_SETTINGS;
      expect_valid = 1'b0;
      free = 1'b1;
      first_release = 1'b1;
      order_seen = 1'b0;
      marked_waited = 1'b0;
      known = 1'b1;
      return;
    end
    if (!known) return;

    free = !out_valid || out_ready;
    held_before = pending.size() - (out_valid ? 1 : 0);
    if (out_valid && out_ready) void'(pending.pop_front());
    if (pre_taken) pending.push_back(pt_data);
    if (free) begin
      head_exists = pending.size() > 0;
      if (head_exists) begin
        head_marked = pending[0][LANE_SWITCH];
        from_empty = held_before == 0;
        if (!(head_marked && !reloaded)) begin
          expect_load = 1'b1;
          if (from_empty) reached[EV_DIRECT]++;
          if (held_before == 2 || held_before == 1 && pre_taken) reached[EV_SECOND_STAYS]++;
          if (!head_marked && !reloaded) reached[EV_UNMARKED_LOW]++;
          if (head_marked && marked_waited) reached[EV_RELEASE]++;
          if (head_marked && active != shadow) reached[EV_SWITCH]++;
          if (head_marked) active = shadow;
          expect_beat = decode(pending[0], active);
          marked_waited = 1'b0;
        end else begin
          reached[EV_MARKED_HELD]++;
          if (pending.size() >= 2) reached[EV_HELD_BEHIND]++;
          marked_waited = 1'b1;
        end
      end
      expect_valid = expect_load;
    end else begin
      expect_valid = 1'b1;
    end
  endtask

  task automatic check();
    int held;
    if (!known) return;
    if (!pre_rst_n) begin
      if (out_valid !== 1'b0) fail("out_valid high after an edge that sees rst_n asserted");
      if (pt_ready !== 1'b0) fail("pt_ready high after an edge that sees rst_n asserted");
      return;
    end

    // a drop by the order check consumes the head without an output beat
    if (order_error === 1'b1 && !order_seen) begin
      order_seen = 1'b1;
      if (expect_load && out_valid === 1'b0) begin
        fail($sformatf("order_error set and beat dropped: %s", show(expect_beat)));
        void'(pending.pop_front());
        expect_valid = 1'b0;
      end else begin
        fail("order_error set by a beat sequence in legal order");
      end
    end

    // output register
    if (out_valid !== expect_valid) begin
      if (!free) fail("output beat dropped while out_ready was low");
      else if (expect_load && from_empty)
        fail("ingress latency grew: a beat that met an empty lane missed the output register");
      else if (expect_load && !head_marked && !pre_reloaded)
        fail("unmarked head held with reloaded low");
      else if (expect_load && head_marked)
        fail("marked head not released with reloaded high");
      else if (expect_load) fail("head did not advance with the decode free");
      else if (head_exists && head_marked) fail("marked beat passed to the output with reloaded low");
      else fail("beat at the output with nothing to advance");
    end else if (out_valid && !free && out_beat !== expect_beat) begin
      fail($sformatf("output changed while out_ready was low: %s", show(out_beat)));
    end else if (out_valid && out_beat !== expect_beat) begin
      bit stale = 1'b0;
      foreach (cleared[i]) if (decode(cleared[i], out_beat.settings) === out_beat) stale = 1'b1;
      if (stale) fail($sformatf("beat from before the reset at the output: %s", show(out_beat)));
      else if (out_beat.settings !== expect_beat.settings)
        fail($sformatf("configuration %s, expected %s", show(out_beat), show(expect_beat)));
      else
        fail($sformatf("beat lost, duplicated or reordered: %s, expected %s",
                       show(out_beat), show(expect_beat)));
    end
    if (out_valid && free) expect_beat = out_beat;

    // ready follows the held count, and falls for a cycle when the beat taken leaves one held
    held = pending.size() - (out_valid === 1'b1 ? 1 : 0);
    if (held > 2) fail($sformatf("%0d beats held", held));
    if (held == 2) reached[EV_FULL]++;
    if (ready_early && !pt_ready) reached[EV_READY_FALL]++;
    if (!ready_early && pt_ready && !first_release) reached[EV_READY_RISE]++;
    if (pt_ready !== (held == 0 || held == 1 && !pre_taken)) begin
      if (first_release)
        fail("pt_ready did not rise at the first edge that sees rst_n released");
      else if (held >= 2) fail("pt_ready high with two beats held");
      else if (held == 1 && pre_taken) fail("pt_ready high with one beat held after a take");
      else fail($sformatf("pt_ready low with %0d beats held", held));
    end
    first_release = 1'b0;
  endtask

  // one clock cycle, entered and left just after the edge, with every input
  // toggled and restored away from the edge
  task automatic cycle();
    ready_early = pt_ready;
    #1;
    pt_valid = ~pt_valid;
    pt_data[LANE_SWITCH] = ~pt_data[LANE_SWITCH];
    pt_data[LANE_FIRST] = ~pt_data[LANE_FIRST];
    reloaded = ~reloaded;
    out_ready = ~out_ready;
    #2;
    rst_n = want_rst_n;
    reloaded = want_reloaded;
    out_ready = want_out_ready;
    shadow = want_shadow;
    pt_valid = offering && source.size() > 0;
    pt_data = pt_valid ? source[0] : {32'hdead_0000 | 32'(serial), 32'(~serial)};
    #4;
    if (known && pt_ready !== ready_early)
      fail("pt_ready changed between clock edges");
    predict();
    if (pt_valid && pt_ready) void'(source.pop_front());
    @(posedge clk);
    #1;
    cycles++;
    check();
  endtask

  task automatic run(int count);
    repeat (count) cycle();
  endtask

  task automatic reset_lane(bit reload_wanted);
    want_rst_n = 1'b0;
    want_reloaded = !reload_wanted;
    want_out_ready = 1'b1;
    source.delete();
    run(8);
    want_rst_n = 1'b1;
    cleared.delete();
  endtask

  task automatic drain();
    int waited = 0;
    want_out_ready = 1'b1;
    offering = 1'b1;
    while ((source.size() > 0 || pending.size() > 0) && waited < DRAIN_LIMIT) begin
      cycle();
      waited++;
    end
    if (source.size() > 0 || pending.size() > 0)
      fail($sformatf("lane did not drain: %0d beats offered, %0d beats taken and not passed",
                     source.size(), pending.size()));
  endtask

  // cycles until the marked beat at the head of the source is offered with the
  // ready high, leaving the caller in the cycle that takes it
  task automatic wait_marked_offer();
    int waited = 0;
    while (!(source.size() > 0 && source[0][LANE_SWITCH] && pt_ready) && waited < DRAIN_LIMIT) begin
      cycle();
      waited++;
    end
    if (waited >= DRAIN_LIMIT) fail("marked beat never offered with the ready high");
  endtask

  // tests

  task automatic test_fill();
    reset_lane(1'b0);
    run(2);
    for (int lead = 0; lead <= 2; lead++) begin
      for (int stall = 1; stall <= 6; stall++) begin
        step = $sformatf(" (lead %0d, stall %0d)", lead, stall);
        add_frame(6, 2, 1'b0);
        run(lead);
        want_out_ready = 1'b0;
        run(stall);
        want_out_ready = 1'b1;
        drain();
      end
    end

    // out_ready patterns under a beat every cycle
    for (int pattern = 1; pattern <= 5; pattern++) begin
      step = $sformatf(" (pattern %0d)", pattern);
      add_frame(16, 1, 1'b0);
      for (int slot = 0; slot < 16; slot++) begin
        case (pattern)
          1: want_out_ready = slot[0];
          2: want_out_ready = slot % 3 == 2;
          3: want_out_ready = slot % 3 != 2;
          4: want_out_ready = slot % 4 >= 2;
          default: want_out_ready = slot % 5 == 0;
        endcase
        cycle();
      end
      drain();
    end
  endtask

  task automatic test_reset();
    for (int offset = 0; offset <= 6; offset++) begin
      step = $sformatf(" (offset %0d)", offset);
      reset_lane(1'b1);
      want_shadow = SHADOW_A;
      add_frame(2, 1, 1'b0);
      add_frame(3, 2, 1'b1);
      wait_marked_offer();
      run(offset);

      // the lane keeps offering into the edge that enters reset, and the beat
      // taken there is lost with the reset, as in the ingress station
      want_rst_n = 1'b0;
      cycle();
      source.delete();
      add_frame(2, 2, 1'b0);
      run(7);
      want_rst_n = 1'b1;
      drain();
      cleared.delete();
      want_reloaded = 1'b1;
      run(2);
    end

    // reset under unmarked beats that pass straight to the output
    for (int offset = 0; offset <= 3; offset++) begin
      step = $sformatf(" (flowing, offset %0d)", offset);
      reset_lane(1'b0);
      run(2);
      add_frame(6, 1, 1'b0);
      run(offset);
      want_rst_n = 1'b0;
      cycle();
      source.delete();
      run(7);
      want_rst_n = 1'b1;
      cleared.delete();
      run(2);
    end
  endtask

  task automatic test_second();
    reset_lane(1'b0);
    run(2);

    // two held, out_ready pulsed
    add_frame(12, 1, 1'b0);
    want_out_ready = 1'b0;
    run(5);
    for (int pulse = 0; pulse < 4; pulse++) begin
      want_out_ready = 1'b1;
      cycle();
      want_out_ready = 1'b0;
      run(2);
    end
    drain();

    // one held, next beat offered at the edge where the head advances
    add_frame(4, 1, 1'b0);
    want_out_ready = 1'b0;
    run(2);
    offering = 1'b0;
    run(2);
    offering = 1'b1;
    want_out_ready = 1'b1;
    drain();

    // unmarked head advances, marked second entry stays
    want_reloaded = 1'b0;
    want_shadow = SHADOW_B;
    add_frame(1, 2, 1'b0);
    add_frame(4, 1, 1'b1);
    want_out_ready = 1'b0;
    run(4);
    want_out_ready = 1'b1;
    run(6);
    if (out_valid !== 1'b0 || pt_ready !== 1'b0 || pending.size() != 2)
      fail("marked head and the beat behind it did not wait with reloaded low");
    want_reloaded = 1'b1;
    drain();
  endtask

  task automatic test_marked();
    int hold_cycles [5] = '{1, 2, 3, 6, 12};
    foreach (hold_cycles[i]) begin
      step = $sformatf(" (hold %0d)", hold_cycles[i]);
      reset_lane(1'b1);
      want_shadow = SHADOW_A;
      add_frame(3, 1, 1'b0);
      add_frame(4, 2, 1'b1);
      add_frame(2, 1, 1'b0);
      wait_marked_offer();

      // in one run the previous beat stays in the output register, so the
      // release waits for out_ready as well
      if (i == 3) want_out_ready = 1'b0;
      run(hold_cycles[i]);
      want_shadow = SHADOW_B;
      want_reloaded = 1'b1;
      cycle();
      if (i == 3) run(2);
      drain();

      // marked beat with reloaded high passes at once
      want_shadow = SHADOW_A;
      add_frame(2, 1, 1'b1);
      drain();
    end
  endtask

  task automatic test_ring_reset();
    for (int offset = 0; offset <= 4; offset++) begin
      step = $sformatf(" (offset %0d)", offset);
      reset_lane(1'b1);
      want_shadow = SHADOW_A;
      add_frame(2, 1, 1'b0);
      add_frame(3, 1, 1'b1);
      add_frame(2, 1, 1'b0);
      wait_marked_offer();
      run(offset);
      want_reloaded = 1'b1;
      run(6);

      // ring released with the reload still wanted, then the reload loads
      want_reloaded = 1'b0;
      add_frame(2, 1, 1'b1);
      add_frame(3, 1, 1'b0);
      run(8);
      want_shadow = RESET_SETTINGS;
      want_reloaded = 1'b1;
      drain();
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "none";
    run(1);
    case (test_name)
      "fill": test_fill();
      "reset": test_reset();
      "second": test_second();
      "marked": test_marked();
      "ring_reset": test_ring_reset();
      default: begin
        $display("%s: FAIL (unknown test)", test_name);
        $finish;
      end
    endcase
    drain();

    case (test_name)
      "fill": begin
        require(EV_FULL); require(EV_READY_FALL); require(EV_READY_RISE); require(EV_DIRECT);
        require(EV_SECOND_STAYS);
      end
      "reset": begin
        require(EV_RESET_TAKE); require(EV_RESET_MARKED); require(EV_MARKED_HELD);
        require(EV_HELD_BEHIND); require(EV_UNMARKED_LOW);
      end
      "second": begin
        require(EV_SECOND_STAYS); require(EV_FULL); require(EV_READY_RISE);
        require(EV_MARKED_HELD); require(EV_HELD_BEHIND); require(EV_RELEASE); require(EV_SWITCH);
      end
      "marked", "ring_reset": begin
        require(EV_MARKED_HELD); require(EV_HELD_BEHIND); require(EV_RELEASE); require(EV_SWITCH);
        require(EV_UNMARKED_LOW); require(EV_DIRECT);
      end
      default: ;
    endcase
    for (int i = 0; i < EV_COUNT; i++) begin
      event_t reached_event;
      reached_event = event_t'(i);
      $display("%s: %s %0d", test_name, reached_event.name(), reached[i]);
    end

    if (errors == 0) $display("%s: PASS (%0d cycles)", test_name, cycles);
    else $display("%s: FAIL (%0d cycles, %0d errors)", test_name, cycles, errors);
    $finish;
  end

  initial begin
    #1ms;
    $display("%s: FAIL (watchdog after %0d cycles)", test_name, cycles);
    $finish;
  end

endmodule
