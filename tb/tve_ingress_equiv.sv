module tve_ingress_equiv
  import tve_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_rst_n,
  input  logic [3:0]             pt_valid,
  input  logic [4*LANE_BITS-1:0] pt_data,
  input  logic                   commit,
  input  logic [3:0]             lane_ready
);

  logic [3:0]                pt_ready_base;
  logic [3:0]                pt_ready_new;
  logic [3:0]                lane_valid_base;
  logic [3:0]                lane_valid_new;
  logic [3:0][LANE_BITS-1:0] lane_data_base;
  logic [3:0][LANE_BITS-1:0] lane_data_new;

  tve_ingress_base u_base (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .pt_valid   (pt_valid),
    .pt_data    (pt_data),
    .pt_ready   (pt_ready_base),
    .commit     (commit),
    .lane_valid (lane_valid_base),
    .lane_data  (lane_data_base),
    .lane_ready (lane_ready)
  );

  tve_ingress u_new (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (port_rst_n),
    .pt_valid   (pt_valid),
    .pt_data    (pt_data),
    .pt_ready   (pt_ready_new),
    .commit     (commit),
    .lane_valid (lane_valid_new),
    .lane_data  (lane_data_new),
    .lane_ready (lane_ready)
  );

  // both start from reset
  logic was_reset = 1'b0;

  always_ff @(posedge clk)
    if (!rst_n)
      was_reset <= 1'b1;

  always_comb
    if (!was_reset)
      assume (!rst_n);

  // ports and counts
  // the release 1.1 count registers lag the port by a cycle, so release 1.0
  // registers are matched against their next-state values
  always_comb begin
    if (was_reset) begin
      assert (pt_ready_base == pt_ready_new);
      assert (lane_valid_base == lane_valid_new);
      assert (lane_data_base == lane_data_new);

      assert (u_base.mark == u_new.mark);
      assert (u_base.in_frame == u_new.in_frame_next);
      assert (u_base.started == u_new.started_next);
      assert (u_base.leader == u_new.leader_next);
      assert (u_base.target == u_new.target_next);
      assert (u_base.pending == u_new.pending_next);
    end
  end

  // port registers and stations
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    for (genvar stage = 0; stage <= lane; stage++) begin : g_stage
      always_comb begin
        if (was_reset) begin
          assert (u_base.g_lane[lane].g_stage[stage].ready == u_new.g_lane[lane].g_stage[stage].ready);
          assert (u_base.g_lane[lane].g_stage[stage].main_valid == u_new.g_lane[lane].g_stage[stage].main_valid);
          assert (u_base.g_lane[lane].g_stage[stage].main_data == u_new.g_lane[lane].g_stage[stage].main_data);
          assert (u_base.g_lane[lane].g_stage[stage].skid_valid == u_new.g_lane[lane].g_stage[stage].skid_valid);
          assert (u_base.g_lane[lane].g_stage[stage].skid_data == u_new.g_lane[lane].g_stage[stage].skid_data);
        end
      end
    end
  end

  // reachable traffic, so the proof is not vacuous
  always_comb begin
    if (was_reset && rst_n) begin
      cover (lane_valid_new[3] && lane_ready[3] && lane_data_new[3][LANE_SWITCH]);
      cover (u_new.leader == 8'd2 && u_new.target == 8'd1);
      cover (u_new.g_lane[3].g_stage[3].skid_valid);
    end
  end

endmodule
