module tve_ring_station #(
  parameter int KIND = 0
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        in_ready,
  output logic        out_valid,
  output logic [15:0] out_data,
  input  logic        out_ready,
  output logic [2:0]  frame_log2,
  output logic [2:0]  edge_log2,
  output logic [1:0]  threshold,
  output logic [1:0]  vertex_bits,
  output logic        commit,
  output logic        reloaded,
  input  logic [7:0]  status
);

  import tve_pkg::*;

  localparam int SLICE = 0;
  localparam int TOP_WEST = 1;

  localparam logic [2:0] FRAME_LOG2_RESET = 3'd2;
  localparam logic [2:0] EDGE_LOG2_RESET = 3'd3;
  localparam logic [1:0] THRESHOLD_RESET = 2'd1;
  localparam logic [1:0] VERTEX_BITS_RESET = 2'd2;

  logic [2:0]  hop;
  logic [3:0]  address;
  logic        write;
  logic        take;
  logic        local_packet;
  logic        writable;
  logic        write_take;
  logic        pending;
  logic        load;
  logic        reload_answer;
  logic [7:0]  status_ring;
  logic [7:0]  read_value;
  logic        emit;
  logic [15:0] emit_data;
  logic        out_free;
  logic [1:0]  ring_settled;
  logic        skid_valid;
  logic [15:0] skid_data;
  logic [2:0]  ring_frame_log2;
  logic [2:0]  ring_edge_log2;
  logic [1:0]  ring_threshold;
  logic [1:0]  ring_vertex_bits;

  // packet fields
  assign hop = in_data[15:13];
  assign address = in_data[12:9];
  assign write = in_data[8];

  // status synchronizers restart with ring_rst_n, so reads wait two cycles after it
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_settled <= '0;
    else
      ring_settled <= {ring_settled[0], 1'b1};
  end

  assign in_ready = ring_rst_n & ring_settled[1] & ~skid_valid & ~pending;
  assign take = in_valid & in_ready;
  assign local_packet = hop == 3'd0;

  // writable registers
  if (KIND == SLICE) begin : g_slice_decode
    assign writable = address[3:2] == 2'd0;
  end else if (KIND == TOP_WEST) begin : g_west_decode
    assign writable = address == REG_COMMIT;
  end else begin : g_east_decode
    assign writable = 1'b0;
  end

  assign write_take = take & local_packet & write & writable;

  // status into ring_clk
  for (genvar i = 0; i < 8; i++) begin : g_status
    tve_sync u_status_sync (
      .clk   (ring_clk),
      .rst_n (ring_rst_n),
      .d     (status[i]),
      .q     (status_ring[i])
    );
  end

  // ring registers
  if (KIND == SLICE) begin : g_ring_registers
    always_ff @(posedge ring_clk) begin
      if (!ring_rst_n) begin
        ring_frame_log2 <= FRAME_LOG2_RESET;
        ring_edge_log2 <= EDGE_LOG2_RESET;
        ring_threshold <= THRESHOLD_RESET;
        ring_vertex_bits <= VERTEX_BITS_RESET;
      end else if (write_take) begin
        case (address)
          REG_FRAME_LOG2: ring_frame_log2 <= in_data[2:0];
          REG_EDGE_LOG2: ring_edge_log2 <= in_data[2:0];
          REG_THRESHOLD: ring_threshold <= in_data[1:0];
          default: ring_vertex_bits <= in_data[1:0];
        endcase
      end
    end
  end else begin : g_no_ring_registers
    assign ring_frame_log2 = '0;
    assign ring_edge_log2 = '0;
    assign ring_threshold = '0;
    assign ring_vertex_bits = '0;
  end

  // read response value
  always_comb begin
    read_value = '0;
    if (address == REG_STATUS)
      read_value = status_ring;
    else if (KIND == SLICE) begin
      case (address)
        REG_FRAME_LOG2: read_value = {5'd0, ring_frame_log2};
        REG_EDGE_LOG2: read_value = {5'd0, ring_edge_log2};
        REG_THRESHOLD: read_value = {6'd0, ring_threshold};
        REG_VERTEX_BITS: read_value = {6'd0, ring_vertex_bits};
        default: read_value = '0;
      endcase
    end
  end

  // outgoing packet, none for a local write
  assign emit = take & ~(local_packet & write);

  always_comb begin
    if (hop == HOP_RESPONSE)
      emit_data = in_data;
    else if (local_packet)
      emit_data = {HOP_RESPONSE, address, 1'b0, read_value};
    else
      emit_data = {hop - 3'd1, in_data[12:0]};
  end

  // hop register with skid entry
  assign out_free = ~out_valid | out_ready;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      skid_valid <= 1'b0;
      skid_data <= '0;
    end else if (out_free) begin
      out_valid <= skid_valid | emit;
      skid_valid <= 1'b0;
      if (skid_valid)
        out_data <= skid_data;
      else if (emit)
        out_data <= emit_data;
    end else if (emit) begin
      skid_valid <= 1'b1;
      skid_data <= emit_data;
    end
  end

  // write handshake
  if (KIND == SLICE || KIND == TOP_WEST) begin : g_handshake
    logic       request;
    logic       acknowledge;
    logic       acknowledge_ring;
    logic       request_main;
    logic       ring_running;
    logic [1:0] settled;
    logic       follow;

    // a write taken in the cycle of a reload answer shares its toggle
    always_ff @(posedge ring_clk) begin
      if (!ring_rst_n)
        request <= 1'b0;
      else if (write_take | reload_answer)
        request <= ~request;
    end

    tve_sync u_acknowledge_sync (
      .clk   (ring_clk),
      .rst_n (ring_rst_n),
      .d     (acknowledge),
      .q     (acknowledge_ring)
    );

    assign pending = request ^ acknowledge_ring;

    tve_sync u_request_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (request),
      .q     (request_main)
    );

    // rst_n must not clear this synchronizer, so that a ring reset is seen while
    // rst_n is asserted and the acknowledge follows the cleared request then too
    tve_sync u_ring_reset_sync (
      .clk   (clk),
      .rst_n (1'b1),
      .d     (ring_rst_n),
      .q     (ring_running)
    );

    // the request synchronizer restarts at rst_n and shows a stale zero for two
    // cycles, which must not be loaded
    always_ff @(posedge clk) begin
      if (!rst_n)
        settled <= '0;
      else
        settled <= {settled[0], 1'b1};
    end

    assign follow = ~ring_running;
    assign load = rst_n & settled[1] & ring_running & (request_main ^ acknowledge);

    // rst_n leaves the acknowledge alone, because clearing it would fake or lose
    // a toggle. The ring reset gives it a known value by making it follow the request.
    always_ff @(posedge clk) begin
      if (follow | load)
        acknowledge <= request_main;
    end

    // reload after rst_n
    if (KIND == SLICE) begin : g_reload
      logic reload_wanted;
      logic reload_request;
      logic reload_ring;

      always_ff @(posedge clk) begin
        if (!rst_n)
          reload_wanted <= 1'b1;
        else if (load)
          reload_wanted <= 1'b0;
      end

      // the ring side sees the request only once the synchronizers have settled
      // after the release, so it behaves as before while rst_n is asserted
      always_ff @(posedge clk) begin
        if (!rst_n)
          reload_request <= 1'b0;
        else
          reload_request <= settled[1] & reload_wanted & ~load;
      end

      tve_sync u_reload_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (reload_request),
        .q     (reload_ring)
      );

      // answered like a write, with no register changed
      assign reload_answer = reload_ring & ~pending;
      assign reloaded = ~reload_wanted | follow;
    end else begin : g_no_reload
      assign reload_answer = 1'b0;
      assign reloaded = 1'b1;
    end
  end else begin : g_no_handshake
    assign pending = 1'b0;
    assign load = 1'b0;
    assign reload_answer = 1'b0;
    assign reloaded = 1'b1;
  end

  // shadow copies
  if (KIND == SLICE) begin : g_shadow
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        frame_log2 <= FRAME_LOG2_RESET;
        edge_log2 <= EDGE_LOG2_RESET;
        threshold <= THRESHOLD_RESET;
        vertex_bits <= VERTEX_BITS_RESET;
      end else if (load) begin
        frame_log2 <= ring_frame_log2;
        edge_log2 <= ring_edge_log2;
        threshold <= ring_threshold;
        vertex_bits <= ring_vertex_bits;
      end
    end
  end else begin : g_no_shadow
    assign frame_log2 = '0;
    assign edge_log2 = '0;
    assign threshold = '0;
    assign vertex_bits = '0;
  end

  // commit pulse
  if (KIND == TOP_WEST) begin : g_commit
    always_ff @(posedge clk) begin
      if (!rst_n)
        commit <= 1'b0;
      else
        commit <= load;
    end
  end else begin : g_no_commit
    assign commit = 1'b0;
  end

endmodule
