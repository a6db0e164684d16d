module tve_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int FRAMES = 4;
  localparam int STRIP_NODES = 16;
  localparam int NODE_POINTS = 16;
  localparam int LANE_BEATS = FRAMES * STRIP_NODES * NODE_POINTS;
  localparam int BEAT_BITS = 38;
  localparam longint LIMIT_CYCLES = 200000;
  localparam int DRAIN_CYCLES = 100;
  localparam real PERIOD_NS = 0.941;

  int ingress_bound = 4;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [3:0] pt_valid = '0;
  logic [255:0] pt_data = '0;
  logic [3:0] pt_ready;
  logic rec_valid;
  logic [127:0] rec_data;
  logic rec_ready = 1'b1;
  logic ring_in_ready;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic [3:0] scan_out;

  tve_top dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .pt_valid(pt_valid),
    .pt_data(pt_data),
    .pt_ready(pt_ready),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_ready(rec_ready),
    .ring_in_valid(1'b0),
    .ring_in_data(16'd0),
    .ring_in_ready(ring_in_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_out_ready(1'b1),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  initial begin
    #1.7;
    forever #5.0 scan_clk = ~scan_clk;
  end

  // bench state
  bit started = 1'b0;
  bit finished = 1'b0;
  longint cycle = 0;
  int sent [4] = '{0, 0, 0, 0};
  int node_beats = 0;
  int frame_beats = 0;
  string reasons = "";

  task automatic note_failure(input string reason);
    if (reasons == "") reasons = reason;
    else reasons = {reasons, "; ", reason};
  endtask

  initial begin
    void'($value$plusargs("ingress_bound=%d", ingress_bound));
    #150.0;
    ring_rst_n = 1'b1;
    #(PERIOD_NS * 3.3);
    rst_n = 1'b1;
    @(posedge clk);
    started = 1'b1;
  end

  // lane beats
  // every strip sends its sixteen nodes in key order, which for a fixed x is
  // the order of a node index with y in bits 2 and 0 and z in bits 3 and 1
  function automatic logic [63:0] lane_beat(input int lane, input int number);
    logic [63:0] beat;
    int frame;
    int node;
    int point;
    frame = number / (STRIP_NODES * NODE_POINTS);
    node = (number / NODE_POINTS) % STRIP_NODES;
    point = number % NODE_POINTS;
    beat = '0;
    beat[5:0] = 6'(lane);
    beat[11:6] = {4'd0, node[2], node[0]};
    beat[17:12] = {4'd0, node[3], node[1]};
    beat[22:18] = 5'((point + frame) % 8);
    beat[27:23] = 5'((3 * point + node) % 8);
    beat[32:28] = 5'((5 * point + lane + frame) % 8);
    beat[33] = point == 0;
    beat[34] = point == NODE_POINTS - 1;
    beat[35] = point == NODE_POINTS - 1 && node == STRIP_NODES - 1;
    beat[36] = 1'b1;
    return beat;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (started) begin
      for (int k = 0; k < 4; k++) begin
        if (pt_valid[k] && pt_ready[k]) sent[k]++;
        pt_valid[k] <= sent[k] < LANE_BEATS;
        pt_data[64*k +: 64] <= sent[k] < LANE_BEATS ? lane_beat(k, sent[k]) : 64'd0;
      end
      if (rec_valid && rec_ready) begin
        if (rec_data[63:62] == 2'd3 && rec_data[18]) frame_beats++;
        else node_beats++;
      end
    end
  end

  // ingress probes
  logic [3:0]                port_load;
  logic [3:0]                port_skid;
  logic [3:0][BEAT_BITS-1:0] port_beat;
  logic [3:0]                ingress_hold;
  logic [3:0]                slice_take;
  logic [3:0][BEAT_BITS-1:0] slice_beat;
  logic [3:0]                slice_hold;
  logic [3:0]                lane_hold;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [k:0] stage_hold;

    for (genvar s = 0; s <= k; s++) begin : g_stage
      assign stage_hold[s] = dut.u_ingress.g_lane[k].g_stage[s].skid_valid
                           | (dut.u_ingress.g_lane[k].g_stage[s].main_valid
                              & ~dut.u_ingress.g_lane[k].g_stage[s].advance);
    end

    assign port_load[k] = dut.u_ingress.g_lane[k].g_stage[0].advance
                        & (dut.u_ingress.g_lane[k].g_stage[0].skid_valid
                           | dut.u_ingress.g_lane[k].g_stage[0].take_beat);
    assign port_skid[k] = dut.u_ingress.g_lane[k].g_stage[0].skid_valid;
    assign port_beat[k] = port_skid[k] ? dut.u_ingress.g_lane[k].g_stage[0].skid_data
                                       : dut.u_ingress.g_lane[k].link_data[0];
    assign ingress_hold[k] = |stage_hold;
    assign lane_hold[k] = ingress_hold[k] | slice_hold[k];
  end

  assign slice_take[0] = dut.u_slice0.u_lane_in.advance;
  assign slice_take[1] = dut.u_slice1.u_lane_in.advance;
  assign slice_take[2] = dut.u_slice2.u_lane_in.advance;
  assign slice_take[3] = dut.u_slice3.u_lane_in.advance;
  assign slice_beat[0] = dut.u_slice0.u_lane_in.beat;
  assign slice_beat[1] = dut.u_slice1.u_lane_in.beat;
  assign slice_beat[2] = dut.u_slice2.u_lane_in.beat;
  assign slice_beat[3] = dut.u_slice3.u_lane_in.beat;
  assign slice_hold[0] = (|dut.u_slice0.u_lane_in.entry_valid)
                       | (dut.u_slice0.u_lane_in.beat_present & ~dut.u_slice0.u_lane_in.advance);
  assign slice_hold[1] = (|dut.u_slice1.u_lane_in.entry_valid)
                       | (dut.u_slice1.u_lane_in.beat_present & ~dut.u_slice1.u_lane_in.advance);
  assign slice_hold[2] = (|dut.u_slice2.u_lane_in.entry_valid)
                       | (dut.u_slice2.u_lane_in.beat_present & ~dut.u_slice2.u_lane_in.advance);
  assign slice_hold[3] = (|dut.u_slice3.u_lane_in.entry_valid)
                       | (dut.u_slice3.u_lane_in.beat_present & ~dut.u_slice3.u_lane_in.advance);

  // ingress latency
  // lane signals are load conditions sampled half a cycle before the edge
  // that loads, so both ends of a measurement carry the same offset.
  // a hold anywhere on a lane marks every beat then in flight as stalled,
  // which can only drop samples and never hides a slow register path
  longint                port_cycle [4][LANE_BEATS];
  logic [BEAT_BITS-1:0]  port_record [4][LANE_BEATS];
  bit                    port_stalled [4][LANE_BEATS];
  int                    port_count [4] = '{0, 0, 0, 0};
  int                    slice_count [4] = '{0, 0, 0, 0};
  int                    ingress_max [4] = '{0, 0, 0, 0};
  int                    ingress_samples [4] = '{0, 0, 0, 0};
  int                    stalled_beats [4] = '{0, 0, 0, 0};

  always @(negedge clk) begin
    int latency;
    int head;
    if (started && !finished) begin
      for (int k = 0; k < 4; k++) begin
        if (lane_hold[k])
          for (int i = slice_count[k]; i < port_count[k]; i++) port_stalled[k][i] = 1'b1;

        if (port_load[k]) begin
          if (port_count[k] >= LANE_BEATS) begin
            note_failure($sformatf("lane %0d: more beats at the port register than sent", k));
          end else begin
            port_cycle[k][port_count[k]] = cycle;
            port_record[k][port_count[k]] = port_beat[k];
            port_stalled[k][port_count[k]] = port_skid[k];
            port_count[k]++;
          end
        end

        if (slice_take[k]) begin
          head = slice_count[k];
          if (head >= port_count[k]) begin
            note_failure($sformatf("lane %0d: slice took a beat the port register never held", k));
          end else begin
            if (slice_beat[k] !== port_record[k][head])
              note_failure($sformatf("lane %0d beat %0d: slice took %h, port register held %h",
                                     k, head, slice_beat[k], port_record[k][head]));
            latency = int'(cycle - port_cycle[k][head]);
            if (port_stalled[k][head]) begin
              stalled_beats[k]++;
            end else begin
              ingress_samples[k]++;
              if (latency > ingress_max[k]) ingress_max[k] = latency;
            end
            slice_count[k]++;
          end
        end
      end
    end
  end

  // completion and figures
  initial begin
    wait (started);
    while (frame_beats < FRAMES && cycle < LIMIT_CYCLES) @(posedge clk);
    repeat (DRAIN_CYCLES) @(posedge clk);
    finished = 1'b1;

    if (frame_beats < FRAMES)
      note_failure($sformatf("%0d of %0d frames left the top by cycle %0d", frame_beats, FRAMES,
                             LIMIT_CYCLES));
    if (node_beats != FRAMES * 4 * STRIP_NODES)
      note_failure($sformatf("%0d node beats out, %0d expected", node_beats,
                             FRAMES * 4 * STRIP_NODES));

    for (int k = 0; k < 4; k++) begin
      $display("lane %0d: %0d beats, %0d unstalled, %0d stalled", k, slice_count[k],
               ingress_samples[k], stalled_beats[k]);
      if (port_count[k] != LANE_BEATS || slice_count[k] != LANE_BEATS)
        note_failure($sformatf("lane %0d: %0d beats at the port register and %0d at the slice, %0d sent",
                               k, port_count[k], slice_count[k], LANE_BEATS));
      if (ingress_samples[k] == 0)
        note_failure($sformatf("lane %0d: no unstalled beat", k));
      else if (ingress_max[k] > ingress_bound)
        note_failure($sformatf("lane %0d: ingress latency %0d above %0d", k, ingress_max[k],
                               ingress_bound));
    end

    for (int k = 0; k < 4; k++)
      if (ingress_samples[k] > 0) $display("FIGURE ingress_latency_lane%0d %0d", k, ingress_max[k]);

    if (reasons == "") $display("LATENCY PASS");
    else $display("LATENCY FAIL %s", reasons);
    $finish;
  end

endmodule
