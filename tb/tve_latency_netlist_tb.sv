`timescale 1ns/1ps

module tve_latency_netlist_tb;

  localparam int FRAMES = 4;
  localparam int STRIP_NODES = 16;
  localparam int NODE_POINTS = 16;
  localparam int LANE_BEATS = FRAMES * STRIP_NODES * NODE_POINTS;
  localparam int PLANE_DEPTH = 1024;
  localparam longint LIMIT_CYCLES = 400000;
  localparam int DRAIN_CYCLES = 100;
  localparam real PERIOD_NS = 0.941;
  localparam int BEAT_CYCLES = 12;

  int ingress_bound = 4;
  string trace_path = "";
  int trace_file = 0;
  int trace_lines = 0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [3:0] pt_valid = '0;
  logic [255:0] pt_data = '0;
  wire [3:0] pt_ready;
  wire rec_valid;
  wire [127:0] rec_data;
  logic rec_ready = 1'b1;
  wire ring_in_ready;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  wire [3:0] scan_out;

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

  // register probes
  // a netlist flop is read at its QN, whose sense is learned while the register is held in reset
  logic [3:0]        port_valid_raw;
  logic [3:0][17:0]  port_key_raw;
  logic [3:0]        slice_valid_raw;
  logic [3:0]        slice_skid_raw;
  logic [3:0][17:0]  slice_key_raw;

  `include "latency_probes.svh"

  logic [3:0]        port_valid_flip = '0;
  logic [3:0][17:0]  port_key_flip = '0;
  logic [3:0]        slice_valid_flip = '0;
  logic [3:0]        slice_skid_flip = '0;
  logic [3:0][17:0]  slice_key_flip = '0;

  wire [3:0]         port_valid = port_valid_raw ^ port_valid_flip;
  wire [3:0][17:0]   port_key = port_key_raw ^ port_key_flip;
  wire [3:0]         slice_valid = slice_valid_raw ^ slice_valid_flip;
  wire [3:0]         slice_skid = slice_skid_raw ^ slice_skid_flip;
  wire [3:0][17:0]   slice_key = slice_key_raw ^ slice_key_flip;

  // plane beats at the slice ports, by boundary
  // the ports carry the same names in the RTL and in both netlists, so no probe is needed
  wire [2:0]         west_up_valid = {dut.u_slice2.be_up_valid, dut.u_slice1.be_up_valid, dut.u_slice0.be_up_valid};
  wire [2:0][70:0]   west_up_data = {dut.u_slice2.be_up_data, dut.u_slice1.be_up_data, dut.u_slice0.be_up_data};
  wire [2:0]         west_dn_valid = {dut.u_slice2.be_dn_valid, dut.u_slice1.be_dn_valid, dut.u_slice0.be_dn_valid};
  wire [2:0]         west_dn_limit = {dut.u_slice2.be_dn_limit, dut.u_slice1.be_dn_limit, dut.u_slice0.be_dn_limit};
  wire [2:0][19:0]   west_dn_data = {dut.u_slice2.be_dn_data, dut.u_slice1.be_dn_data, dut.u_slice0.be_dn_data};
  wire [2:0]         east_up_valid = {dut.u_slice3.bw_up_valid, dut.u_slice2.bw_up_valid, dut.u_slice1.bw_up_valid};
  wire [2:0][70:0]   east_up_data = {dut.u_slice3.bw_up_data, dut.u_slice2.bw_up_data, dut.u_slice1.bw_up_data};
  wire [2:0]         east_dn_valid = {dut.u_slice3.bw_dn_valid, dut.u_slice2.bw_dn_valid, dut.u_slice1.bw_dn_valid};
  wire [2:0]         east_dn_limit = {dut.u_slice3.bw_dn_limit, dut.u_slice2.bw_dn_limit, dut.u_slice1.bw_dn_limit};
  wire [2:0][19:0]   east_dn_data = {dut.u_slice3.bw_dn_data, dut.u_slice2.bw_dn_data, dut.u_slice1.bw_dn_data};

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
  int node_beats = 0;
  int frame_beats = 0;
  string reasons = "";

  task automatic note_failure(input string reason);
    if (reasons == "") reasons = reason;
    else reasons = {reasons, "; ", reason};
  endtask

  // every register probed resets to zero, so what each reads late in reset is its sense
  initial begin
    void'($value$plusargs("ingress_bound=%d", ingress_bound));
    if (!$value$plusargs("trace=%s", trace_path)) $fatal(1, "no +trace=<file>");
    trace_file = $fopen(trace_path, "w");
    if (trace_file == 0) $fatal(1, "cannot write %s", trace_path);
    #140.0;
    @(negedge clk);
    port_valid_flip = port_valid_raw;
    port_key_flip = port_key_raw;
    slice_valid_flip = slice_valid_raw;
    slice_skid_flip = slice_skid_raw;
    slice_key_flip = slice_key_raw;
    #10.0;
    ring_rst_n = 1'b1;
    #(PERIOD_NS * 3.3);
    rst_n = 1'b1;
    @(posedge clk);
    started = 1'b1;
    first_cycle = cycle;
    due = '{cycle, cycle, cycle, cycle};
  end

  // lane beats as in tb/tve_latency_tb.sv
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
    if (started && rec_valid && rec_ready) begin
      if (rec_data[63:62] == 2'd3 && rec_data[18]) frame_beats++;
      else node_beats++;
    end
  end

  // ingress latency
  // one beat a lane is in flight, offered only when the lane's slice register and skid are
  // empty, so a beat is never held and the cycles between its load into the port register
  // and into the slice input register are the latency of an unstalled beat.
  // Beat i of every lane is due at cycle i * BEAT_CYCLES, plus a random wait of up to half
  // that, so either neighbour can finish a plane first. Lanes paced by their own latency
  // drift apart, and then no round trip completes from the west.
  int         sent [4] = '{0, 0, 0, 0};
  int         taken [4] = '{0, 0, 0, 0};
  bit         in_flight [4];
  bit         port_seen [4];
  longint     port_cycle [4];
  logic [17:0] port_record [4];
  bit         stalled [4];
  bit         ready_before [4];
  longint     due [4] = '{0, 0, 0, 0};
  longint     first_cycle = 0;
  int         ingress_max [4] = '{0, 0, 0, 0};
  int         ingress_samples [4] = '{0, 0, 0, 0};
  int         stalled_beats [4] = '{0, 0, 0, 0};

  // inputs change on the falling edge, away from the edge that every flop samples
  always @(negedge clk) begin
    int latency;
    if (started && !finished) begin
      for (int k = 0; k < 4; k++) begin
        if (pt_valid[k] && ready_before[k]) begin
          pt_valid[k] = 1'b0;
          in_flight[k] = 1'b1;
          port_seen[k] = 1'b0;
          stalled[k] = 1'b0;
          sent[k]++;
        end

        if (in_flight[k]) begin
          if (slice_skid[k]) stalled[k] = 1'b1;
          if (!port_seen[k] && port_valid[k]) begin
            port_seen[k] = 1'b1;
            port_cycle[k] = cycle;
            port_record[k] = port_key[k];
          end else if (port_seen[k] && slice_valid[k]) begin
            if (slice_key[k] !== port_record[k])
              note_failure($sformatf("lane %0d beat %0d: slice took %h, port register held %h", k, taken[k],
                                     slice_key[k], port_record[k]));
            latency = int'(cycle - port_cycle[k]);
            if (stalled[k]) begin
              stalled_beats[k]++;
            end else begin
              ingress_samples[k]++;
              if (latency > ingress_max[k]) ingress_max[k] = latency;
            end
            taken[k]++;
            in_flight[k] = 1'b0;
            due[k] = first_cycle + longint'(taken[k]) * BEAT_CYCLES + $urandom_range(0, BEAT_CYCLES / 2);
          end
        end

        if (cycle >= due[k] && !in_flight[k] && !pt_valid[k] && sent[k] < LANE_BEATS && !slice_valid[k]
            && !slice_skid[k]) begin
          pt_valid[k] = 1'b1;
          pt_data[64*k +: 64] = lane_beat(k, sent[k]);
        end
        ready_before[k] = pt_ready[k];
      end
    end
  end

  // plane beat trace
  // buses are written in a fixed order within a cycle, so the RTL and netlist traces compare as text
  task automatic trace(input string bus, input string data);
    $fdisplay(trace_file, "%0d %s %s", cycle, bus, data);
    trace_lines++;
  endtask

  always @(negedge clk) begin
    if (started && !finished) begin
      for (int b = 0; b < 3; b++) begin
        if (west_up_valid[b]) trace($sformatf("u_slice%0d.be_up", b), $sformatf("%h", west_up_data[b]));
        if (east_up_valid[b]) trace($sformatf("u_slice%0d.bw_up", b + 1), $sformatf("%h", east_up_data[b]));
        if (west_dn_valid[b]) trace($sformatf("u_slice%0d.be_dn", b), $sformatf("%h", west_dn_data[b]));
        if (west_dn_limit[b]) trace($sformatf("u_slice%0d.be_dn_limit", b), $sformatf("%h", west_dn_data[b]));
        if (east_dn_valid[b]) trace($sformatf("u_slice%0d.bw_dn", b + 1), $sformatf("%h", east_dn_data[b]));
        if (east_dn_limit[b])
          trace($sformatf("u_slice%0d.bw_dn_limit", b + 1), $sformatf("%h", east_dn_data[b]));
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
      note_failure($sformatf("%0d of %0d frames left the top by cycle %0d", frame_beats, FRAMES, LIMIT_CYCLES));
    if (node_beats != FRAMES * 4 * STRIP_NODES)
      note_failure($sformatf("%0d node beats out, %0d expected", node_beats, FRAMES * 4 * STRIP_NODES));

    for (int k = 0; k < 4; k++) begin
      $display("lane %0d: %0d beats, %0d unstalled, %0d stalled", k, taken[k], ingress_samples[k],
               stalled_beats[k]);
      if (sent[k] != LANE_BEATS || taken[k] != LANE_BEATS)
        note_failure($sformatf("lane %0d: %0d beats taken at the port and %0d at the slice, %0d sent", k, sent[k],
                               taken[k], LANE_BEATS));
      if (ingress_samples[k] == 0)
        note_failure($sformatf("lane %0d: no unstalled beat", k));
      else if (ingress_max[k] > ingress_bound)
        note_failure($sformatf("lane %0d: ingress latency %0d above %0d", k, ingress_max[k], ingress_bound));
    end

    $fclose(trace_file);
    $display("trace: %0d lines in %s", trace_lines, trace_path);
    if (trace_lines == 0) note_failure("no plane beat traced");

    for (int k = 0; k < 4; k++)
      if (ingress_samples[k] > 0) $display("FIGURE ingress_latency_lane%0d %0d", k, ingress_max[k]);

    if (reasons == "") $display("LATENCY PASS");
    else $display("LATENCY FAIL %s", reasons);
    $finish;
  end

endmodule
