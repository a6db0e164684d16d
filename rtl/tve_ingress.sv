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

  logic [3:0]      take;
  logic [3:0]      first_beat;
  logic [3:0]      in_frame;
  logic [3:0]      pending;
  logic [3:0]      mark;
  logic [3:0][7:0] started;
  logic [3:0]      leads;
  logic [7:0]      leader;
  logic [7:0]      leader_next;
  logic [7:0]      target;

  // frame starts and the commit mark
  // started counts the frames a lane has begun and leader is the largest
  // count, so frame number leader is the first frame that no lane has started
  for (genvar lane = 0; lane < 4; lane++) begin : g_count
    assign take[lane] = pt_valid[lane] & pt_ready[lane];
    assign first_beat[lane] = ~in_frame[lane];
    assign mark[lane] = first_beat[lane] & pending[lane] & (started[lane] == target);
    assign leads[lane] = take[lane] & first_beat[lane] & (started[lane] == leader);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_frame[lane] <= 1'b0;
        started[lane] <= '0;
      end else if (take[lane]) begin
        in_frame[lane] <= ~pt_data[LANE_BITS*lane+LANE_FRAME_END];
        if (first_beat[lane]) begin
          started[lane] <= started[lane] + 1'b1;
        end
      end
    end
  end

  assign leader_next = leader + {7'd0, |leads};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leader <= '0;
      target <= '0;
      pending <= '0;
    end else begin
      leader <= leader_next;
      if (commit) begin
        target <= leader_next;
        pending <= 4'b1111;
      end else begin
        pending <= pending & ~(take & mark);
      end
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
        assign link_ready[stage] = ready & port_rst_n;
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
