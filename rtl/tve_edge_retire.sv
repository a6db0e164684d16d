module tve_edge_retire
  import tve_pkg::*;
#(
  parameter int VERTEX_UNITS = 2,
  parameter int RECORD_BITS = 106
) (
  input  logic                   clk,
  input  logic                   rst_n,

  output logic                   avail,
  input  logic                   take,
  input  logic [RECORD_BITS-1:0] take_record,
  input  logic [5:0][1:0][7:0]   take_index,
  input  logic [5:0][1:0]        take_included,
  input  logic [5:0][1:0]        take_exchanged,

  input  logic                   capture_first,
  input  logic                   capture_second,
  input  logic [5:0][33:0]       bank_rdata,

  output logic                   place_request,
  output logic [5:0][1:0]        place_enable,
  output logic [5:0][1:0][7:0]   place_index,
  output logic [5:0][1:0]        place_present,
  output logic [5:0][1:0][2:0]   place_vertex,
  input  logic                   place_issued,

  output logic                   ret_valid,
  input  logic                   ret_ready,
  output logic [RECORD_BITS-4:0] ret_record,
  output logic [11:0]            ret_present,
  output logic [11:0][2:0]       ret_vertex,

  output logic                   work_valid,
  output logic [19:0]            work_position,
  output logic                   out_valid,
  output logic [18:0]            out_position
);

  localparam int Steps = (12 + VERTEX_UNITS - 1) / VERTEX_UNITS;
  localparam int FirstSteps = (6 + VERTEX_UNITS - 1) / VERTEX_UNITS;
  localparam int TakeStep = (Steps - 4 > FirstSteps - 3) ? Steps - 4 : FirstSteps - 3;

  // read buffer, edge j = 6 * slot + bank
  logic                   read_valid;
  logic                   read_first;
  logic [RECORD_BITS-1:0] read_record;
  logic [11:0][7:0]       read_index;
  logic [11:0]            read_included;
  logic [11:0]            read_exchanged;
  logic [11:0][31:0]      read_entry;
  logic [2:0]             feed_edge_log2;
  logic [1:0]             feed_vertex_bits;

  // feed to the vertex units
  logic       feeding;
  logic [3:0] feed_step;
  logic       feed_buffer;
  logic       feed_start;
  logic       feed_last;

  // result buffers, used in turn
  logic [1:0]                   result_valid;
  logic [1:0][RECORD_BITS-1:0]  result_record;
  logic [7:0]                   result_index [2][12];
  logic                         result_place [2][12];
  logic                         result_present [2][12];
  logic [2:0]                   result_vertex [2][12];
  logic [RECORD_BITS-1:0]       oldest_record;
  logic [21:0]                  newer_position;
  logic [VERTEX_UNITS-1:0]      done_buffer;
  logic [1:0][3:0]              result_count;
  logic [1:0]                   result_placed;
  logic [1:0]                   result_sent;
  logic                         write_buffer;
  logic                         read_buffer;
  logic                         oldest_complete;
  logic                         oldest_place;
  logic                         release_oldest;

  // the next node may be read once its captures land behind the feed
  assign feed_last = feeding && feed_step == 4'(Steps - 1);
  assign avail = !read_valid && (!feeding || int'(feed_step) >= TakeStep);
  assign feed_start = read_valid && (read_first || capture_first) && (!feeding || feed_last)
                      && !result_valid[write_buffer];

  // vertex units
  logic [VERTEX_UNITS-1:0]            unit_valid;
  logic [VERTEX_UNITS-1:0]            unit_divide;
  logic [VERTEX_UNITS-1:0][10:0]      unit_count;
  logic [VERTEX_UNITS-1:0][15:0]      unit_sum;
  logic [VERTEX_UNITS-1:0]            unit_present;
  logic [VERTEX_UNITS-1:0][2:0]       unit_vertex;
  logic [VERTEX_UNITS-1:0][5:0]       unit_tag;
  logic [VERTEX_UNITS-1:0]            done_valid;
  logic [VERTEX_UNITS-1:0]            done_present;
  logic [VERTEX_UNITS-1:0][2:0]       done_vertex;
  logic [VERTEX_UNITS-1:0][5:0]       done_tag;

  // edge fed to each unit, advanced by the unit count every step
  logic [VERTEX_UNITS-1:0][3:0] feed_slot;

  // unit inputs are registered after the entry select
  logic [2:0] unit_edge_log2;
  logic [1:0] unit_vertex_bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_valid <= '0;
      unit_divide <= '0;
      unit_present <= '0;
      unit_vertex <= '0;
      unit_count <= '0;
      unit_sum <= '0;
      unit_tag <= '0;
      unit_edge_log2 <= 3'd0;
      unit_vertex_bits <= 2'd0;
    end else begin
      for (int unit = 0; unit < VERTEX_UNITS; unit++) begin
        logic [31:0] entry;
        entry = read_entry[feed_slot[unit]];
        unit_valid[unit] <= feeding && feed_slot[unit] < 4'd12;
        unit_divide[unit] <= entry[31];
        unit_present[unit] <= entry[30];
        unit_vertex[unit] <= entry[29:27];
        unit_count[unit] <= entry[26:16];
        unit_sum[unit] <= entry[15:0];
        unit_tag[unit] <= {feed_buffer, feed_slot[unit], entry[31]};
      end
      unit_edge_log2 <= feed_edge_log2;
      unit_vertex_bits <= feed_vertex_bits;
    end
  end

  // entry as read, reduced to what the vertex unit needs
  function automatic logic [31:0] prepared(
      input logic [5:0]  state,
      input logic [26:0] totals,
      input logic        included,
      input logic        exchanged);
    logic divide;
    logic present;
    divide = included && !exchanged && state[5] && !state[4];
    present = included && state[5] && state[4] && state[3];
    return {divide, present, state[2:0], totals};
  endfunction

  for (genvar unit = 0; unit < VERTEX_UNITS; unit++) begin : g_unit
    tve_vertex_unit #(
      .TAG_BITS (6)
    ) u_vertex (
      .clk            (clk),
      .rst_n          (rst_n),
      .in_valid       (unit_valid[unit]),
      .in_divide      (unit_divide[unit]),
      .in_count       (unit_count[unit]),
      .in_sum         (unit_sum[unit]),
      .in_edge_log2   (unit_edge_log2),
      .in_vertex_bits (unit_vertex_bits),
      .in_present     (unit_present[unit]),
      .in_vertex      (unit_vertex[unit]),
      .in_tag         (unit_tag[unit]),
      .out_valid      (done_valid[unit]),
      .out_present    (done_present[unit]),
      .out_vertex     (done_vertex[unit]),
      .out_tag        (done_tag[unit])
    );

    assign done_buffer[unit] = done_tag[unit][5];
  end

  // read buffer and feed
  logic [11:0][7:0] take_index_slot;
  logic [11:0]      take_included_slot;
  logic [11:0]      take_exchanged_slot;

  for (genvar bank = 0; bank < 6; bank++) begin : g_take
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      assign take_index_slot[6 * slot + bank] = take_index[bank][slot];
      assign take_included_slot[6 * slot + bank] = take_included[bank][slot];
      assign take_exchanged_slot[6 * slot + bank] = take_exchanged[bank][slot];
    end
  end

  logic [5:0][31:0] first_entry;
  logic [5:0][31:0] second_entry;

  for (genvar bank = 0; bank < 6; bank++) begin : g_capture
    assign first_entry[bank] = prepared(bank_rdata[bank][33:28], bank_rdata[bank][26:0],
                                        read_included[bank], read_exchanged[bank]);
    assign second_entry[bank] = prepared(bank_rdata[bank][33:28], bank_rdata[bank][26:0],
                                         read_included[6 + bank], read_exchanged[6 + bank]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_record <= '0;
      read_index <= '0;
      read_included <= '0;
      read_exchanged <= '0;
      read_entry <= '0;
      feeding <= 1'b0;
      feed_step <= 4'd0;
      feed_buffer <= 1'b0;
      feed_slot <= '0;
      feed_edge_log2 <= 3'd0;
      feed_vertex_bits <= 2'd0;
    end else begin
      for (int unit = 0; unit < VERTEX_UNITS; unit++) begin
        if (feed_start)
          feed_slot[unit] <= 4'(unit);
        else if (feeding)
          feed_slot[unit] <= feed_slot[unit] + 4'(VERTEX_UNITS);
      end
      if (feed_start) begin
        read_valid <= 1'b0;
        feeding <= 1'b1;
        feed_step <= 4'd0;
        feed_buffer <= write_buffer;
        feed_edge_log2 <= read_record[24:22];
        feed_vertex_bits <= read_record[26:25];
      end else if (feed_last) begin
        feeding <= 1'b0;
      end else if (feeding) begin
        feed_step <= feed_step + 4'd1;
      end

      if (take) begin
        read_valid <= 1'b1;
        read_first <= 1'b0;
        read_record <= take_record;
        read_index <= take_index_slot;
        read_included <= take_included_slot;
        read_exchanged <= take_exchanged_slot;
      end

      if (capture_first) begin
        read_first <= 1'b1;
        for (int bank = 0; bank < 6; bank++)
          read_entry[bank] <= first_entry[bank];
      end
      if (capture_second) begin
        for (int bank = 0; bank < 6; bank++)
          read_entry[6 + bank] <= second_entry[bank];
      end
    end
  end

  // result buffers
  assign oldest_complete = result_count[read_buffer] == 4'd12;
  assign oldest_record = result_record[read_buffer];
  assign newer_position = read_buffer ? result_record[0][21:0] : result_record[1][21:0];

  always_comb begin
    oldest_place = 1'b0;
    for (int slot = 0; slot < 12; slot++)
      oldest_place = oldest_place || result_place[read_buffer][slot];
  end
  assign release_oldest = result_valid[read_buffer] && oldest_complete && result_sent[read_buffer]
                          && (result_placed[read_buffer] || !oldest_place);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= '0;
      result_record <= '0;
      for (int buffer = 0; buffer < 2; buffer++) begin
        for (int slot = 0; slot < 12; slot++) begin
          result_index[buffer][slot] <= 8'd0;
          result_place[buffer][slot] <= 1'b0;
          result_present[buffer][slot] <= 1'b0;
          result_vertex[buffer][slot] <= 3'd0;
        end
      end
      result_count <= '0;
      result_placed <= '0;
      result_sent <= '0;
      write_buffer <= 1'b0;
      read_buffer <= 1'b0;
    end else begin
      if (feed_start) begin
        result_valid[write_buffer] <= 1'b1;
        result_record[write_buffer] <= read_record;
        for (int slot = 0; slot < 12; slot++)
          result_index[write_buffer][slot] <= read_index[slot];
        result_count[write_buffer] <= 4'd0;
        result_placed[write_buffer] <= 1'b0;
        result_sent[write_buffer] <= 1'b0;
        write_buffer <= !write_buffer;
      end

      for (int unit = 0; unit < VERTEX_UNITS; unit++) begin
        logic [5:0] tag;
        tag = done_tag[unit];
        if (done_valid[unit]) begin
          result_place[tag[5]][tag[4:1]] <= tag[0];
          result_present[tag[5]][tag[4:1]] <= done_present[unit];
          result_vertex[tag[5]][tag[4:1]] <= done_vertex[unit];
        end
      end
      for (int buffer = 0; buffer < 2; buffer++) begin
        logic [3:0] arrived;
        arrived = 4'd0;
        for (int unit = 0; unit < VERTEX_UNITS; unit++) begin
          if (done_valid[unit] && done_buffer[unit] == buffer[0])
            arrived = arrived + 4'd1;
        end
        if (!(feed_start && write_buffer == buffer[0]))
          result_count[buffer] <= result_count[buffer] + arrived;
      end

      if (ret_valid && ret_ready)
        result_sent[read_buffer] <= 1'b1;
      if (place_issued)
        result_placed[read_buffer] <= 1'b1;
      if (release_oldest) begin
        result_valid[read_buffer] <= 1'b0;
        read_buffer <= !read_buffer;
      end
    end
  end

  // placing writes of the oldest node
  assign place_request = result_valid[read_buffer] && oldest_complete && oldest_place
                         && !result_placed[read_buffer];

  for (genvar bank = 0; bank < 6; bank++) begin : g_place
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      assign place_enable[bank][slot] = result_place[read_buffer][6 * slot + bank];
      assign place_index[bank][slot] = result_index[read_buffer][6 * slot + bank];
      assign place_present[bank][slot] = result_present[read_buffer][6 * slot + bank];
      assign place_vertex[bank][slot] = result_vertex[read_buffer][6 * slot + bank];
    end
  end

  // retire record, edge 4a + cb + 2cc sits in bank 2a + parity, slot cc
  assign ret_valid = result_valid[read_buffer] && oldest_complete && !result_sent[read_buffer];
  assign ret_record = {oldest_record[RECORD_BITS-1:22], oldest_record[18:0]};

  always_comb begin
    logic [2:0] low;
    low = {oldest_record[12], oldest_record[6], oldest_record[0]};
    for (int number = 0; number < 12; number++) begin
      int axis;
      int slot;
      int bank;
      logic parity;
      axis = number / 4;
      slot = (number / 2) % 2;
      case (axis)
        0: parity = low[1] ^ low[2];
        1: parity = low[0] ^ low[2];
        default: parity = low[0] ^ low[1];
      endcase
      parity = parity ^ number[0] ^ number[1];
      bank = 2 * axis + int'(parity);
      ret_present[number] = result_present[read_buffer][6 * slot + bank];
      ret_vertex[number] = ret_present[number] ? result_vertex[read_buffer][6 * slot + bank] : 3'd0;
    end
  end

  // oldest nodes, for the reuse window and the markers
  always_comb begin
    if (result_valid[read_buffer]) begin
      work_valid = 1'b1;
      work_position = {oldest_record[21:6], oldest_record[3:0]};
    end else if (result_valid[!read_buffer]) begin
      work_valid = 1'b1;
      work_position = {newer_position[21:6], newer_position[3:0]};
    end else begin
      work_valid = read_valid;
      work_position = {read_record[21:6], read_record[3:0]};
    end
    if (result_valid[read_buffer] && !result_sent[read_buffer]) begin
      out_valid = 1'b1;
      out_position = oldest_record[18:0];
    end else if (result_valid[!read_buffer]) begin
      out_valid = 1'b1;
      out_position = newer_position[18:0];
    end else begin
      out_valid = read_valid;
      out_position = read_record[18:0];
    end
  end

endmodule
