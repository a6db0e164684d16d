module tve_ingress
  import tve_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      port_rst_n,

  input  logic [3:0]                pt_valid,
  input  logic [4*LANE_BITS-1:0]    pt_data,
  output logic [3:0]                pt_ready,

  input  logic                      commit,

  output logic [3:0]                lane_valid,
  output logic [3:0][LANE_BITS-1:0] lane_data,
  input  logic [3:0]                lane_ready
);

  localparam int BEAT_BITS = LANE_SWITCH + 1;

  logic [3:0]                took;
  logic [3:0][BEAT_BITS-1:0] took_data;
  logic                      commit_late;

  logic [3:0]                first_beat;
  logic [3:0]                leads;
  logic [3:0]                mark;
  logic [3:0]                in_frame;
  logic [3:0]                in_frame_next;
  logic [3:0]                pending;
  logic [3:0]                pending_next;
  logic [3:0][7:0]           started;
  logic [3:0][7:0]           started_next;
  logic [7:0]                leader;
  logic [7:0]                leader_next;
  logic [7:0]                target;
  logic [7:0]                target_next;

  // frame starts and the commit mark
  // started counts the frames a lane has begun and leader is the largest
  // count, so frame number leader is the first frame that no lane has started
  // the count runs one cycle behind the port, on the beat that the port
  // register took last cycle and on last cycle's commit, to keep the input
  // ports off these registers; its next state is the count as the port sees
  // it now, and the mark of the beat at the port is formed from that
  for (genvar lane = 0; lane < 4; lane++) begin : g_count
    assign first_beat[lane] = ~in_frame[lane];
    assign leads[lane] = took[lane] & first_beat[lane] & (started[lane] == leader);

    assign in_frame_next[lane] = took[lane] ? ~took_data[lane][LANE_FRAME_END] : in_frame[lane];
    assign started_next[lane] = started[lane] + {7'd0, took[lane] & first_beat[lane]};
    assign pending_next[lane] = commit_late | (pending[lane] & ~(took[lane] & took_data[lane][LANE_SWITCH]));

    assign mark[lane] = ~in_frame_next[lane] & pending_next[lane] & (started_next[lane] == target_next);
  end

  assign leader_next = leader + {7'd0, |leads};
  assign target_next = commit_late ? leader_next : target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_late <= 1'b0;
      in_frame <= '0;
      started <= '0;
      leader <= '0;
      target <= '0;
      pending <= '0;
    end else begin
      commit_late <= commit;
      in_frame <= in_frame_next;
      started <= started_next;
      leader <= leader_next;
      target <= target_next;
      pending <= pending_next;
    end
  end

  // port register and boundary stations
  // lane k passes the port register and one two-entry station at each of the
  // k slice boundaries it crosses; the reserved bits are not carried
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [lane+1:0]                link_valid;
    logic [lane+1:0][BEAT_BITS-1:0] link_data;
    logic [lane+1:0]                link_ready;

    assign link_valid[0] = pt_valid[lane];
    assign link_data[0] = {mark[lane], pt_data[LANE_BITS*lane +: LANE_SWITCH]};
    assign pt_ready[lane] = link_ready[0];

    for (genvar stage = 0; stage <= lane; stage++) begin : g_stage
      logic                 ready;
      logic                 take_beat;
      logic                 advance;
      logic                 main_valid;
      logic [BEAT_BITS-1:0] main_data;
      logic                 skid_valid;
      logic                 skid_valid_next;
      logic [BEAT_BITS-1:0] skid_data;

      // the port register takes nothing while rst_n is asserted
      if (stage == 0) begin : g_port
        logic skid_valid_last;
        logic advance_last;

        assign link_ready[stage] = ready & port_rst_n;

        // beat taken last cycle
        // it went to the skid entry if that has just filled, or to the main
        // entry if that is full after an advance with the skid entry empty;
        // the newest beat is in the skid entry whenever that is full
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            skid_valid_last <= 1'b0;
            advance_last <= 1'b0;
          end else begin
            skid_valid_last <= skid_valid;
            advance_last <= advance;
          end
        end

        assign took[lane] = ~skid_valid_last & (skid_valid | (main_valid & advance_last));
        assign took_data[lane] = skid_valid ? skid_data : main_data;
      end else begin : g_station
        assign link_ready[stage] = ready;
      end

      assign take_beat = link_valid[stage] & link_ready[stage];
      assign advance = ~main_valid | link_ready[stage+1];
      assign skid_valid_next = ~advance & (skid_valid | take_beat);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          ready <= 1'b0;
          main_valid <= 1'b0;
          main_data <= '0;
          skid_valid <= 1'b0;
          skid_data <= '0;
        end else begin
          ready <= ~skid_valid_next;
          skid_valid <= skid_valid_next;
          if (advance) begin
            main_valid <= skid_valid | take_beat;
            main_data <= skid_valid ? skid_data : link_data[stage];
          end else if (take_beat) begin
            skid_data <= link_data[stage];
          end
        end
      end

      assign link_valid[stage+1] = main_valid;
      assign link_data[stage+1] = main_data;
    end

    assign lane_valid[lane] = link_valid[lane+1];
    assign lane_data[lane] = LANE_BITS'(link_data[lane+1]);
    assign link_ready[lane+1] = lane_ready[lane];
  end

endmodule
