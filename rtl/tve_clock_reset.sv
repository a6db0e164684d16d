module tve_clock_reset (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       rst_n,
  input  logic       ring_rst_n,

  output logic       root_clk,
  output logic       root_ring_clk,

  output logic       port_rst_n,
  output logic       ring_port_rst_n,
  output logic       top_rst_n,
  output logic       top_ring_rst_n,
  output logic [3:0] slice_rst_n,
  output logic [3:0] slice_ring_rst_n
);

  localparam int DEPTH = 4;

  logic [4:0] main_out;
  logic [4:0] ring_out;

  // root clock muxes
  tve_clock_mux u_clk_mux (
    .clk0   (clk),
    .clk1   (scan_clk),
    .select (scan_mode),
    .clk    (root_clk)
  );

  tve_clock_mux u_ring_clk_mux (
    .clk0   (ring_clk),
    .clk1   (scan_clk),
    .select (scan_mode),
    .clk    (root_ring_clk)
  );

  // reset synchronizers
  tve_reset_sync u_reset_sync (
    .clk       (root_clk),
    .arst_n    (rst_n),
    .scan_mode (scan_mode),
    .rst_n     (port_rst_n)
  );

  tve_reset_sync u_ring_reset_sync (
    .clk       (root_ring_clk),
    .arst_n    (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (ring_port_rst_n)
  );

  // reset pipelines, slices 0 to 3 and the top
  // every pipeline has the same depth, so every cycle counter leaves reset
  // in the same cycle; scan_mode hands the resets to the pins as the
  // synchronizers do
  for (genvar destination = 0; destination < 5; destination++) begin : g_pipeline
    logic [DEPTH-1:0] main_stage;
    logic [DEPTH-1:0] ring_stage;

    always_ff @(posedge root_clk) begin
      if (!port_rst_n) begin
        main_stage <= '0;
      end else begin
        main_stage <= {main_stage[DEPTH-2:0], 1'b1};
      end
    end

    always_ff @(posedge root_ring_clk) begin
      if (!ring_port_rst_n) begin
        ring_stage <= '0;
      end else begin
        ring_stage <= {ring_stage[DEPTH-2:0], 1'b1};
      end
    end

    assign main_out[destination] = scan_mode ? rst_n : main_stage[DEPTH-1];
    assign ring_out[destination] = scan_mode ? ring_rst_n : ring_stage[DEPTH-1];
  end

  assign slice_rst_n = main_out[3:0];
  assign slice_ring_rst_n = ring_out[3:0];
  assign top_rst_n = main_out[4];
  assign top_ring_rst_n = ring_out[4];

endmodule
