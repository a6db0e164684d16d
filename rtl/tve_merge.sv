module tve_merge
  import tve_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               west_up_valid,
  input  logic [UP_BITS-1:0] west_up_data,
  output logic               west_dn_valid,
  output logic [DN_BITS-1:0] west_dn_data,
  output logic               west_dn_limit,

  input  logic               east_up_valid,
  input  logic [UP_BITS-1:0] east_up_data,
  output logic               east_dn_valid,
  output logic [DN_BITS-1:0] east_dn_data,
  output logic               east_dn_limit
);

  localparam int INDEX_BITS = 7;
  localparam int TABLE_BITS = 64;
  localparam int DATA_BITS = 2 * (EDGE_COUNT_BITS + EDGE_SUM_BITS) + 2;
  localparam logic [9:0] LIMIT_SPAN = 10'd119;

  // up beat fields
  localparam int UP_EDGE_LOG2 = 10;
  localparam int UP_VERTEX_BITS = 13;
  localparam int UP_Y_USED = 15;
  localparam int UP_Y_COUNT = 16;
  localparam int UP_Y_SUM = 27;
  localparam int UP_Z_USED = 43;
  localparam int UP_Z_COUNT = 44;
  localparam int UP_Z_SUM = 55;

  // table word fields
  localparam int WORD_Y_COUNT = 0;
  localparam int WORD_Y_SUM = WORD_Y_COUNT + EDGE_COUNT_BITS;
  localparam int WORD_Z_COUNT = WORD_Y_SUM + EDGE_SUM_BITS;
  localparam int WORD_Z_SUM = WORD_Z_COUNT + EDGE_COUNT_BITS;
  localparam int WORD_Y_USED = WORD_Z_SUM + EDGE_SUM_BITS;
  localparam int WORD_Z_USED = WORD_Y_USED + 1;
  localparam int WORD_EDGE_LOG2 = WORD_Z_USED + 1;
  localparam int WORD_VERTEX_BITS = WORD_EDGE_LOG2 + 3;
  localparam int WORD_EAST = WORD_VERTEX_BITS + 2;
  localparam int WORD_WAITING = WORD_EAST + 1;
  localparam int WORD_BITS = WORD_WAITING + 1;

  // operations in the pipeline
  localparam logic [1:0] OpNone = 2'd0;
  localparam logic [1:0] OpWait = 2'd1;
  localparam logic [1:0] OpComplete = 2'd2;
  localparam logic [1:0] OpRelease = 2'd3;

  function automatic logic [WORD_BITS-2:0] beat_word(input logic [UP_BITS-1:0] beat, input logic east);
    return {east,
            beat[UP_VERTEX_BITS +: 2],
            beat[UP_EDGE_LOG2 +: 3],
            beat[UP_Z_USED],
            beat[UP_Y_USED],
            beat[UP_Z_SUM +: EDGE_SUM_BITS],
            beat[UP_Z_COUNT +: EDGE_COUNT_BITS],
            beat[UP_Y_SUM +: EDGE_SUM_BITS],
            beat[UP_Y_COUNT +: EDGE_COUNT_BITS]};
  endfunction

  // merge input register
  logic               in_valid;
  logic               in_east;
  logic [UP_BITS-1:0] in_data;
  logic [9:0]         in_position;
  logic               in_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_east <= 1'b0;
      in_data <= '0;
    end else begin
      in_valid <= west_up_valid | east_up_valid;
      in_east <= ~west_up_valid;
      in_data <= west_up_valid ? west_up_data : east_up_data;
    end
  end

  assign in_position = in_data[9:0];
  assign in_beat = in_valid && (in_data[UP_Y_USED] || in_data[UP_Z_USED]);

  // positions passed by each side
  // passed counts for pairing; bound is what the walker may release, two cycles behind the
  // sides' bounds, and stays one below a completing beat, so that the walker never reads an entry
  // before a waiting beat has written it or a completing beat has emptied it
  logic [9:0] west_passed;
  logic [9:0] east_passed;
  logic [9:0] west_bound;
  logic [9:0] east_bound;
  logic [9:0] other_passed;
  logic [9:0] other_margin;
  logic       in_complete;
  logic       in_wait;
  logic [9:0] bound_margin;
  logic [9:0] bound_early;
  logic [9:0] bound;

  assign other_passed = in_east ? west_passed : east_passed;
  assign other_margin = other_passed - in_position;
  assign in_complete = in_beat && !other_margin[9];
  assign in_wait = in_beat && other_margin[9];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_passed <= 10'h3ff;
      east_passed <= 10'h3ff;
      west_bound <= 10'h3ff;
      east_bound <= 10'h3ff;
      bound_early <= 10'h3ff;
      bound <= 10'h3ff;
    end else begin
      if (in_valid && !in_east) begin
        west_passed <= in_position;
        west_bound <= in_complete ? in_position - 10'd1 : in_position;
      end
      if (in_valid && in_east) begin
        east_passed <= in_position;
        east_bound <= in_complete ? in_position - 10'd1 : in_position;
      end
      bound_early <= bound_margin[9] ? west_bound : east_bound;
      bound <= bound_early;
    end
  end

  assign bound_margin = west_bound - east_bound;

  // table clear after reset
  logic                  clearing;
  logic [INDEX_BITS-1:0] clear_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clear_index <= clear_index + 1'b1;
      if (clear_index == '1)
        clearing <= 1'b0;
    end
  end

  // release walker
  // oldest is the oldest position that can still hold an entry; it reads entries only in
  // cycles without a data beat in the input register, and skips groups of eight with none
  logic [9:0]  oldest;
  logic [6:0]  waiting;
  logic [15:0] groups;
  logic [15:0] groups_set;
  logic [15:0] groups_clear;
  logic [9:0]  bound_next;
  logic [9:0]  walk_margin;
  logic [9:0]  group_next;
  logic [9:0]  group_margin;
  logic        walk_due;
  logic        walk_read;
  logic        found;
  logic        partner_found;
  logic [9:0]  limit;

  assign bound_next = bound + 10'd1;
  assign walk_margin = bound - oldest;
  assign group_next = {oldest[9:3] + 7'd1, 3'd0};
  assign group_margin = bound_next - group_next;
  assign walk_due = !clearing && waiting != 7'd0 && !walk_margin[9];
  assign walk_read = walk_due && groups[oldest[6:3]] && !in_beat;

  always_comb begin
    groups_set = '0;
    groups_clear = '0;
    if (in_wait)
      groups_set[in_position[6:3]] = 1'b1;
    if (walk_due && (!groups[oldest[6:3]] || (walk_read && oldest[2:0] == 3'd7)))
      groups_clear[oldest[6:3]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest <= 10'd0;
      waiting <= 7'd0;
      groups <= '0;
      limit <= LIMIT_SPAN;
    end else begin
      waiting <= waiting + 7'(in_wait) - 7'(found) - 7'(partner_found);
      if (!clearing && waiting == 7'd0) begin
        if (!walk_margin[9])
          oldest <= bound_next;
        groups <= groups_set;
      end else begin
        if (walk_read)
          oldest <= oldest + 10'd1;
        else if (walk_due && !groups[oldest[6:3]])
          oldest <= group_margin[9] ? bound_next : group_next;
        groups <= (groups & ~groups_clear) | groups_set;
      end
      limit <= oldest + LIMIT_SPAN;
    end
  end

  // table read
  logic                  read_valid;
  logic [1:0]            read_op;
  logic                  read_east;
  logic [INDEX_BITS-1:0] read_index;
  logic [9:0]            read_position;
  logic [WORD_BITS-2:0]  read_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_op <= OpNone;
      read_east <= 1'b0;
      read_index <= '0;
      read_position <= 10'd0;
      read_word <= '0;
    end else begin
      read_valid <= in_beat || walk_read;
      if (in_beat) begin
        read_op <= in_complete ? OpComplete : OpWait;
        read_east <= in_east;
        read_index <= in_position[INDEX_BITS-1:0];
        read_position <= in_position;
        read_word <= beat_word(in_data, in_east);
      end else begin
        read_op <= walk_read ? OpRelease : OpNone;
        read_east <= 1'b0;
        read_index <= oldest[INDEX_BITS-1:0];
        read_position <= oldest;
        read_word <= '0;
      end
    end
  end

  // the top bit of a table word is spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TABLE_BITS-1:0] table_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                  write_valid;
  logic [INDEX_BITS-1:0] write_index;
  logic [WORD_BITS-1:0]  write_word;

  tve_rf_128x64 u_table (
    .clk   (clk),
    .ren   (read_valid && (read_op == OpComplete || read_op == OpRelease)),
    .raddr (read_index),
    .rdata (table_rdata),
    .wen   (clearing || write_valid),
    .waddr (clearing ? clear_index : write_index),
    .wdata (clearing ? '0 : TABLE_BITS'(write_word))
  );

  // forward and add
  // the forward select is decided a cycle early, from the operation that will be in the write
  // register, to keep the compare off the read-add path
  logic                  add_valid;
  logic [1:0]            add_op;
  logic                  add_east;
  logic [INDEX_BITS-1:0] add_index;
  logic [9:0]            add_position;
  logic [WORD_BITS-2:0]  add_word;
  logic                  forward;
  logic [WORD_BITS-1:0]  stored;
  logic                  add_writes;
  logic [DATA_BITS-1:0]  partner;
  logic [DATA_BITS-1:0]  total;
  logic [4:0]            total_format;
  logic                  total_east;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      add_op <= OpNone;
      add_east <= 1'b0;
      add_index <= '0;
      add_position <= 10'd0;
      add_word <= '0;
      forward <= 1'b0;
    end else begin
      add_valid <= read_valid;
      add_op <= read_op;
      add_east <= read_east;
      add_index <= read_index;
      add_position <= read_position;
      add_word <= read_word;
      forward <= add_writes && add_index == read_index;
    end
  end

  assign stored = forward ? write_word : table_rdata[WORD_BITS-1:0];
  assign found = add_valid && add_op == OpRelease && stored[WORD_WAITING];
  assign partner_found = add_valid && add_op == OpComplete && stored[WORD_WAITING]
                         && stored[WORD_EAST] != add_east;
  assign add_writes = add_valid && (add_op == OpWait || add_op == OpComplete || found);

  always_comb begin
    partner = '0;
    if (partner_found || found)
      partner = stored[DATA_BITS-1:0];
    total[WORD_Y_COUNT +: EDGE_COUNT_BITS] = partner[WORD_Y_COUNT +: EDGE_COUNT_BITS]
                                           + add_word[WORD_Y_COUNT +: EDGE_COUNT_BITS];
    total[WORD_Y_SUM +: EDGE_SUM_BITS] = partner[WORD_Y_SUM +: EDGE_SUM_BITS]
                                       + add_word[WORD_Y_SUM +: EDGE_SUM_BITS];
    total[WORD_Z_COUNT +: EDGE_COUNT_BITS] = partner[WORD_Z_COUNT +: EDGE_COUNT_BITS]
                                           + add_word[WORD_Z_COUNT +: EDGE_COUNT_BITS];
    total[WORD_Z_SUM +: EDGE_SUM_BITS] = partner[WORD_Z_SUM +: EDGE_SUM_BITS]
                                       + add_word[WORD_Z_SUM +: EDGE_SUM_BITS];
    total[WORD_Y_USED] = partner[WORD_Y_USED] | add_word[WORD_Y_USED];
    total[WORD_Z_USED] = partner[WORD_Z_USED] | add_word[WORD_Z_USED];
    total_format = found ? stored[WORD_EDGE_LOG2 +: 5] : add_word[WORD_EDGE_LOG2 +: 5];
    total_east = found ? stored[WORD_EAST] : add_east;
  end

  // write register, a waiting beat is written and every other entry read here is emptied
  // an entry counts as empty when its waiting bit is clear, so the totals of a completion are
  // written too and feed the vertex units
  logic       write_complete;
  logic       write_west;
  logic       write_east;
  logic [9:0] write_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_index <= '0;
      write_word <= '0;
      write_complete <= 1'b0;
      write_west <= 1'b0;
      write_east <= 1'b0;
      write_position <= 10'd0;
    end else begin
      write_valid <= add_writes;
      write_index <= add_index;
      write_word <= {add_op == OpWait, total_east, total_format, total};
      write_complete <= add_valid && (add_op == OpComplete || found);
      write_west <= !total_east || partner_found;
      write_east <= total_east || partner_found;
      write_position <= add_position;
    end
  end

  // vertex units
  logic       y_present;
  logic [2:0] y_vertex;
  logic       z_present;
  logic [2:0] z_vertex;

  tve_merge_vertex u_y_vertex (
    .clk         (clk),
    .rst_n       (rst_n),
    .count       (write_word[WORD_Y_COUNT +: EDGE_COUNT_BITS]),
    .sum         (write_word[WORD_Y_SUM +: EDGE_SUM_BITS]),
    .edge_log2   (write_word[WORD_EDGE_LOG2 +: 3]),
    .vertex_bits (write_word[WORD_VERTEX_BITS +: 2]),
    .present     (y_present),
    .vertex      (y_vertex)
  );

  tve_merge_vertex u_z_vertex (
    .clk         (clk),
    .rst_n       (rst_n),
    .count       (write_word[WORD_Z_COUNT +: EDGE_COUNT_BITS]),
    .sum         (write_word[WORD_Z_SUM +: EDGE_SUM_BITS]),
    .edge_log2   (write_word[WORD_EDGE_LOG2 +: 3]),
    .vertex_bits (write_word[WORD_VERTEX_BITS +: 2]),
    .present     (z_present),
    .vertex      (z_vertex)
  );

  logic       quotient_valid;
  logic       quotient_west;
  logic       quotient_east;
  logic [9:0] quotient_position;
  logic       quotient_y_used;
  logic       quotient_z_used;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quotient_valid <= 1'b0;
      quotient_west <= 1'b0;
      quotient_east <= 1'b0;
      quotient_position <= 10'd0;
      quotient_y_used <= 1'b0;
      quotient_z_used <= 1'b0;
    end else begin
      quotient_valid <= write_complete;
      quotient_west <= write_west;
      quotient_east <= write_east;
      quotient_position <= write_position;
      quotient_y_used <= write_word[WORD_Y_USED];
      quotient_z_used <= write_word[WORD_Z_USED];
    end
  end

  // return register
  logic               return_west;
  logic               return_east;
  logic [DN_BITS-1:0] return_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_west <= 1'b0;
      return_east <= 1'b0;
      return_data <= '0;
    end else begin
      return_west <= quotient_valid && quotient_west;
      return_east <= quotient_valid && quotient_east;
      return_data <= {z_vertex & {3{quotient_z_used}},
                      z_present & quotient_z_used,
                      quotient_z_used,
                      y_vertex & {3{quotient_y_used}},
                      y_present & quotient_y_used,
                      quotient_y_used,
                      quotient_position};
    end
  end

  // route to the slices, the limit in every cycle without a return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_dn_valid <= 1'b0;
      west_dn_limit <= 1'b0;
      west_dn_data <= '0;
      east_dn_valid <= 1'b0;
      east_dn_limit <= 1'b0;
      east_dn_data <= '0;
    end else begin
      west_dn_valid <= return_west;
      west_dn_limit <= !return_west;
      west_dn_data <= return_west ? return_data : DN_BITS'(limit);
      east_dn_valid <= return_east;
      east_dn_limit <= !return_east;
      east_dn_data <= return_east ? return_data : DN_BITS'(limit);
    end
  end

endmodule
