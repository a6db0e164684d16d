module tve_merge
  import tve_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               west_up_valid,
  input  logic [UP_BITS-1:0] west_up_data,
  output logic               west_dn_valid,
  output logic [DN_BITS-1:0] west_dn_data,
  output logic               west_dn_credit,

  input  logic               east_up_valid,
  input  logic [UP_BITS-1:0] east_up_data,
  output logic               east_dn_valid,
  output logic [DN_BITS-1:0] east_dn_data,
  output logic               east_dn_credit
);

  localparam int INDEX_BITS = 7;
  localparam int TABLE_BITS = 64;
  localparam int WORD_BITS = 2 * (EDGE_COUNT_BITS + EDGE_SUM_BITS) + 2;
  localparam logic signed [7:0] AHEAD_LIMIT = 8'sd120;

  // up beat fields
  localparam int UP_BEAT = 13;
  localparam int UP_Y_USED = 19;
  localparam int UP_Y_COUNT = 20;
  localparam int UP_Y_SUM = 31;
  localparam int UP_Z_USED = 47;
  localparam int UP_Z_COUNT = 48;
  localparam int UP_Z_SUM = 59;

  // table word fields
  localparam int WORD_Y_COUNT = 0;
  localparam int WORD_Y_SUM = WORD_Y_COUNT + EDGE_COUNT_BITS;
  localparam int WORD_Z_COUNT = WORD_Y_SUM + EDGE_SUM_BITS;
  localparam int WORD_Z_SUM = WORD_Z_COUNT + EDGE_COUNT_BITS;
  localparam int WORD_Y_USED = WORD_Z_SUM + EDGE_SUM_BITS;
  localparam int WORD_Z_USED = WORD_Y_USED + 1;

  logic                        in_valid;
  logic                        in_east;
  logic [UP_BITS-1:0]          in_data;

  logic [INDEX_BITS-1:0]       west_count;
  logic [INDEX_BITS-1:0]       east_count;
  logic signed [7:0]           lead;
  logic signed [7:0]           lead_next;
  logic [INDEX_BITS-1:0]       in_index;
  logic                        in_second;

  logic                        read_valid;
  logic                        read_second;
  logic [INDEX_BITS-1:0]       read_index;
  logic [UP_BITS-1:0]          read_data;

  logic                        add_valid;
  logic                        add_second;
  logic [INDEX_BITS-1:0]       add_index;
  logic [UP_BITS-1:0]          add_data;

  // the top eight bits of a table word are spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TABLE_BITS-1:0]       table_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                        forward;
  logic [WORD_BITS-1:0]        stored;
  logic [WORD_BITS-1:0]        partner;
  logic [WORD_BITS-1:0]        total;

  logic                        write_valid;
  logic                        write_second;
  logic [INDEX_BITS-1:0]       write_index;
  logic [UP_BEAT:0]            write_header;
  logic [2:0]                  write_edge_log2;
  logic [1:0]                  write_vertex_bits;
  logic [WORD_BITS-1:0]        write_word;

  logic                        quotient_valid;
  logic [UP_BEAT:0]            quotient_header;
  logic                        quotient_y_used;
  logic                        quotient_z_used;
  logic                        y_present;
  logic [2:0]                  y_vertex;
  logic                        z_present;
  logic [2:0]                  z_vertex;

  logic                        return_valid;
  logic [DN_BITS-1:0]          return_data;

  // merge input register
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

  // beat index, pairing and credit
  // lead counts west beats minus east beats, so a beat is the second of its
  // pair exactly when the other side is ahead.
  assign in_index = in_east ? east_count : west_count;
  assign in_second = in_east ? (lead > 8'sd0) : (lead < 8'sd0);

  always_comb begin
    lead_next = lead;
    if (in_valid && !in_east) begin
      lead_next = lead + 8'sd1;
    end else if (in_valid && in_east) begin
      lead_next = lead - 8'sd1;
    end
  end

  // the credit falls one beat early, because the slice has loaded its next
  // beat before it sees the credit that counts the beat now in the input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_count <= '0;
      east_count <= '0;
      lead <= '0;
      west_dn_credit <= 1'b0;
      east_dn_credit <= 1'b0;
    end else begin
      if (in_valid && !in_east) begin
        west_count <= west_count + 1'b1;
      end
      if (in_valid && in_east) begin
        east_count <= east_count + 1'b1;
      end
      lead <= lead_next;
      west_dn_credit <= lead_next < AHEAD_LIMIT - 8'sd1;
      east_dn_credit <= lead_next > 8'sd1 - AHEAD_LIMIT;
    end
  end

  // table read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_second <= 1'b0;
      read_index <= '0;
      read_data <= '0;
    end else begin
      read_valid <= in_valid;
      read_second <= in_second;
      read_index <= in_index;
      read_data <= in_data;
    end
  end

  tve_rf_128x64 u_table (
    .clk   (clk),
    .ren   (read_valid & read_second),
    .raddr (read_index),
    .rdata (table_rdata),
    .wen   (write_valid & ~write_second),
    .waddr (write_index),
    .wdata (TABLE_BITS'(write_word))
  );

  // the forward select is decided a cycle early, from the beat that will be
  // in the write register, to keep the compare off the read-add path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      add_second <= 1'b0;
      add_index <= '0;
      add_data <= '0;
      forward <= 1'b0;
    end else begin
      add_valid <= read_valid;
      add_second <= read_second;
      add_index <= read_index;
      add_data <= read_data;
      forward <= add_valid & ~add_second & (add_index == read_index);
    end
  end

  // forward and add
  assign stored = forward ? write_word : table_rdata[WORD_BITS-1:0];
  assign partner = add_second ? stored : '0;

  assign total[WORD_Y_COUNT +: EDGE_COUNT_BITS] = partner[WORD_Y_COUNT +: EDGE_COUNT_BITS]
                                                + add_data[UP_Y_COUNT +: EDGE_COUNT_BITS];
  assign total[WORD_Y_SUM +: EDGE_SUM_BITS] = partner[WORD_Y_SUM +: EDGE_SUM_BITS]
                                            + add_data[UP_Y_SUM +: EDGE_SUM_BITS];
  assign total[WORD_Z_COUNT +: EDGE_COUNT_BITS] = partner[WORD_Z_COUNT +: EDGE_COUNT_BITS]
                                                + add_data[UP_Z_COUNT +: EDGE_COUNT_BITS];
  assign total[WORD_Z_SUM +: EDGE_SUM_BITS] = partner[WORD_Z_SUM +: EDGE_SUM_BITS]
                                            + add_data[UP_Z_SUM +: EDGE_SUM_BITS];
  assign total[WORD_Y_USED] = partner[WORD_Y_USED] | add_data[UP_Y_USED];
  assign total[WORD_Z_USED] = partner[WORD_Z_USED] | add_data[UP_Z_USED];

  // write register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_second <= 1'b0;
      write_index <= '0;
      write_header <= '0;
      write_edge_log2 <= '0;
      write_vertex_bits <= '0;
      write_word <= '0;
    end else begin
      write_valid <= add_valid;
      write_second <= add_second;
      write_index <= add_index;
      write_header <= add_data[UP_BEAT:0];
      write_edge_log2 <= add_data[16:14];
      write_vertex_bits <= add_data[18:17];
      write_word <= total;
    end
  end

  // vertex units
  tve_merge_vertex u_y_vertex (
    .clk         (clk),
    .rst_n       (rst_n),
    .count       (write_word[WORD_Y_COUNT +: EDGE_COUNT_BITS]),
    .sum         (write_word[WORD_Y_SUM +: EDGE_SUM_BITS]),
    .edge_log2   (write_edge_log2),
    .vertex_bits (write_vertex_bits),
    .present     (y_present),
    .vertex      (y_vertex)
  );

  tve_merge_vertex u_z_vertex (
    .clk         (clk),
    .rst_n       (rst_n),
    .count       (write_word[WORD_Z_COUNT +: EDGE_COUNT_BITS]),
    .sum         (write_word[WORD_Z_SUM +: EDGE_SUM_BITS]),
    .edge_log2   (write_edge_log2),
    .vertex_bits (write_vertex_bits),
    .present     (z_present),
    .vertex      (z_vertex)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quotient_valid <= 1'b0;
      quotient_header <= '0;
      quotient_y_used <= 1'b0;
      quotient_z_used <= 1'b0;
    end else begin
      quotient_valid <= write_valid & write_second;
      quotient_header <= write_header;
      quotient_y_used <= write_word[WORD_Y_USED];
      quotient_z_used <= write_word[WORD_Z_USED];
    end
  end

  // return register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_data <= '0;
    end else begin
      return_valid <= quotient_valid;
      return_data <= {z_vertex & {3{quotient_z_used}},
                      z_present & quotient_z_used,
                      quotient_z_used,
                      y_vertex & {3{quotient_y_used}},
                      y_present & quotient_y_used,
                      quotient_y_used,
                      quotient_header};
    end
  end

  // route to both slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_dn_valid <= 1'b0;
      west_dn_data <= '0;
      east_dn_valid <= 1'b0;
      east_dn_data <= '0;
    end else begin
      west_dn_valid <= return_valid;
      west_dn_data <= return_data;
      east_dn_valid <= return_valid;
      east_dn_data <= return_data;
    end
  end

endmodule
