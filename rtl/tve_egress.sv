module tve_egress
  import tve_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_rst_n,

  input  logic                in_valid,
  output logic                in_ready,
  input  logic                in_frame_end,
  input  logic                in_parity,
  input  logic [REC_BITS-1:0] in_node,
  input  logic [REC_BITS-1:0] in_segment,

  output logic                rec_valid,
  output logic [OUT_BITS-1:0] rec_data,
  input  logic                rec_ready,

  output logic [7:0]          frames
);

  logic [REC_BITS-1:0] node_record;
  logic [REC_BITS-1:0] segment_record;
  logic [OUT_BITS-1:0] frame_end_beat;
  logic [OUT_BITS-1:0] beat;
  logic                take;
  logic                out_valid;
  logic                skid_valid;
  logic [OUT_BITS-1:0] skid_data;
  logic                send;

  // output beat
  // reserved bits leave as 0, every beat but a frame end holds a node, and the segment's
  // type and parity are those of its node
  assign node_record = {REC_NODE, 11'd0, in_node[50:0]};
  assign segment_record = {REC_SEGMENT, 11'd0, in_node[50], 2'd0, in_segment[47:0]};
  assign frame_end_beat = {{REC_BITS{1'b0}}, REC_MARKER, 11'd0, in_parity, 31'd0, 1'b1, 18'd0};
  assign beat = in_frame_end ? frame_end_beat : {segment_record, node_record};

  // output and skid registers
  assign in_ready = ~skid_valid;
  assign take = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      rec_data <= '0;
      skid_valid <= 1'b0;
      skid_data <= '0;
    end else begin
      if (!out_valid || rec_ready) begin
        out_valid <= skid_valid | take;
        rec_data <= skid_valid ? skid_data : beat;
        skid_valid <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
        skid_data <= beat;
      end
    end
  end

  // rec_valid falls with an asserted rst_n, ahead of the reset pipeline
  assign rec_valid = out_valid & port_rst_n;

  // FRAMES
  assign send = rec_valid & rec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames <= '0;
    end else if (send && (rec_data[63:62] == REC_MARKER)) begin
      frames <= frames + 1'b1;
    end
  end

endmodule
