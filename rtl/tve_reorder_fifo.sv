module tve_reorder_fifo
  import tve_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  rec_valid,
  input  logic [REC_BITS-1:0]   rec_data,
  output logic                  rec_ready,

  output logic                  write_request,
  input  logic                  write_grant,
  output logic [6:0]            write_address,
  output logic [OUT_BITS-1:0]   write_data,

  output logic                  read_request,
  input  logic                  read_grant,
  output logic [6:0]            read_address,
  input  logic [OUT_BITS-1:0]   read_data,

  output logic                  head_valid,
  output logic [OUT_BITS-1:0]   head_data,
  input  logic                  pop,

  output logic                  drained,
  output logic                  bound_valid,
  output logic                  bound_parity,
  output logic [KEY_BITS-1:0]   bound
);

  localparam int DEPTH_BITS = 7;

  // reserved bits and the segment's type and parity are not stored, the egress rebuilds them
  // an entry holds a node record (type 1) or a frame end (type 3), so of the type only bit 63 is kept
  localparam logic [REC_BITS-1:0] NODE_KEPT = {2'b10, 11'd0, {51{1'b1}}};
  localparam logic [REC_BITS-1:0] SEGMENT_KEPT = {16'd0, {48{1'b1}}};

  logic                  take;
  logic [1:0]            record_type;
  logic                  take_node;
  logic                  take_segment;
  logic                  take_frame_end;
  logic                  take_marker;

  logic                  node_pending;
  logic [REC_BITS-1:0]   entry_node;
  logic [REC_BITS-1:0]   entry_segment;
  logic                  entry_valid;
  logic                  entry_valid_next;

  logic [DEPTH_BITS-1:0] write_pointer;
  logic [DEPTH_BITS-1:0] read_pointer;
  logic [DEPTH_BITS:0]   stored;
  logic [DEPTH_BITS:0]   stored_next;
  logic                  occupied;
  logic                  reading;

  logic [1:0]            head_count;
  logic [OUT_BITS-1:0]   next_data;
  logic                  push;

  // record intake
  assign take = rec_valid & rec_ready;
  assign record_type = rec_data[63:62];
  assign take_node = take & (record_type == REC_NODE);
  assign take_segment = take & (record_type == REC_SEGMENT);
  assign take_frame_end = take & (record_type == REC_MARKER) & rec_data[18];
  assign take_marker = take & (record_type == REC_MARKER) & ~rec_data[18];

  assign entry_valid_next = (entry_valid & ~write_grant) | take_segment | take_frame_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_ready <= 1'b0;
      node_pending <= 1'b0;
      entry_valid <= 1'b0;
      entry_node <= '0;
      entry_segment <= '0;
    end else begin
      rec_ready <= ~entry_valid_next;
      entry_valid <= entry_valid_next;
      if (take_node) begin
        node_pending <= 1'b1;
      end else if (take_segment) begin
        node_pending <= 1'b0;
      end
      if (take_node || take_frame_end) begin
        entry_node <= rec_data;
      end
      if (take_segment) begin
        entry_segment <= rec_data;
      end else if (take_frame_end) begin
        entry_segment <= '0;
      end
    end
  end

  // position marker
  // a frame end drops the bound, because its parity would name the frame after next as well
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bound_valid <= 1'b0;
      bound_parity <= 1'b0;
      bound <= '0;
    end else if (take_marker) begin
      bound_valid <= rec_data[19];
      bound_parity <= rec_data[50];
      bound <= rec_data[KEY_BITS-1:0];
    end else if (take_frame_end) begin
      bound_valid <= 1'b0;
    end
  end

  // bank region of this slice
  assign write_request = entry_valid & ~stored[DEPTH_BITS];
  assign write_address = write_pointer;
  assign write_data = {entry_segment & SEGMENT_KEPT, entry_node & NODE_KEPT};

  assign read_request = occupied & ({1'b0, head_count} + {2'b00, reading} < 3'd2);
  assign read_address = read_pointer;

  always_comb begin
    stored_next = stored;
    if (write_grant && !read_grant) begin
      stored_next = stored + 1'b1;
    end else if (read_grant && !write_grant) begin
      stored_next = stored - 1'b1;
    end
  end

  // occupied repeats stored != 0 as a flop, to keep the zero test out of
  // the request and grant loop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      occupied <= 1'b0;
      reading <= 1'b0;
    end else begin
      if (write_grant) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_grant) begin
        read_pointer <= read_pointer + 1'b1;
      end
      stored <= stored_next;
      occupied <= stored_next != '0;
      reading <= read_grant;
    end
  end

  // two head registers
  assign push = reading;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_count <= '0;
      head_data <= '0;
      next_data <= '0;
    end else begin
      if (pop && (head_count == 2'd2)) begin
        head_data <= next_data;
      end else if (pop && push) begin
        head_data <= read_data;
      end else if (push && (head_count == 2'd0)) begin
        head_data <= read_data;
      end
      if (push && (head_count == (pop ? 2'd2 : 2'd1))) begin
        next_data <= read_data;
      end
      if (push && !pop) begin
        head_count <= head_count + 1'b1;
      end else if (pop && !push) begin
        head_count <= head_count - 1'b1;
      end
    end
  end

  assign head_valid = head_count != 2'd0;
  assign drained = ~node_pending & ~entry_valid & ~occupied & ~reading & (head_count == 2'd0);

endmodule
