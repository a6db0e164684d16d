module tve_pending_nodes
  import tve_pkg::*;
#(
  parameter int RECORD_BITS = 106
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         push,
  input  logic [RECORD_BITS-1:0]       push_record,
  output logic                         full,
  output logic                         stored,

  input  logic [1:0][2:0]              frame_index_base,
  input  logic [1:0]                   frame_exchange_west,
  input  logic [1:0]                   frame_exchange_east,
  input  logic                         current_frame,
  input  logic [KEY_BITS:0]            progress_next,
  input  logic                         west_valid,
  input  logic                         west_frame,
  input  logic                         west_done,
  input  logic [9:0]                   west_returned,
  input  logic                         east_valid,
  input  logic                         east_frame,
  input  logic                         east_done,
  input  logic [9:0]                   east_returned,

  output logic                         head_loaded,
  output logic                         head_ready,
  output logic [RECORD_BITS-1:0]       head_record,
  output logic [5:0][1:0][7:0]         head_index,
  output logic [5:0][1:0]              head_included,
  output logic [5:0][1:0]              head_exchanged,
  input  logic                         head_take
);

  // record fields
  logic [COORD_BITS-1:0] head_x;
  logic [COORD_BITS-1:0] head_y;
  logic [COORD_BITS-1:0] head_z;
  logic                  head_frame;
  logic [2:0]            head_frame_log2;

  assign head_x = head_record[5:0];
  assign head_y = head_record[11:6];
  assign head_z = head_record[17:12];
  assign head_frame = head_record[18];
  assign head_frame_log2 = head_record[21:19];

  // store
  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [7:0]  count;
  logic        read_now;
  logic        read_wait;
  logic [63:0] low_rdata;
  logic [63:0] high_rdata;
  logic [6:0]  address;

  // the next record is read in the cycle the head leaves
  assign read_now = (!head_loaded || head_take) && !read_wait && count != 8'd0 && !push;
  assign address = push ? write_pointer : read_pointer;
  assign full = count[7];
  assign stored = count != 8'd0;

  tve_sram_128x64 u_low (
    .clk   (clk),
    .ce    (push || read_now),
    .we    (push),
    .addr  (address),
    .wdata (push_record[63:0]),
    .rdata (low_rdata)
  );

  tve_sram_128x64 u_high (
    .clk   (clk),
    .ce    (push || read_now),
    .we    (push),
    .addr  (address),
    .wdata ({{(128 - RECORD_BITS){1'b0}}, push_record[RECORD_BITS-1:64]}),
    .rdata (high_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      count <= 8'd0;
      read_wait <= 1'b0;
      head_loaded <= 1'b0;
      head_record <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 7'd1;
      if (read_wait)
        read_pointer <= read_pointer + 7'd1;
      count <= count + 8'(push) - 8'(read_wait);
      read_wait <= read_now;
      if (read_wait) begin
        head_loaded <= 1'b1;
        head_record <= {high_rdata[RECORD_BITS-65:0], low_rdata};
      end else if (head_take) begin
        head_loaded <= 1'b0;
      end
    end
  end

  // head edges
  logic [11:0][7:0] edge_index;
  logic [11:0]      edge_parity;
  logic [11:0]      edge_included;
  logic [11:0]      edge_exchanged;
  logic [11:0][5:0] edge_final;

  tve_edge_locate u_locate (
    .node_x        (head_x),
    .node_y        (head_y),
    .node_z        (head_z),
    .frame_log2    (head_frame_log2),
    .index_base    (frame_index_base[head_frame]),
    .edge_index    (edge_index),
    .edge_parity   (edge_parity),
    .edge_included (edge_included)
  );

  tve_edge_final u_final (
    .node_x         (head_x),
    .node_y         (head_y),
    .node_z         (head_z),
    .frame_log2     (head_frame_log2),
    .exchange_west  (frame_exchange_west[head_frame]),
    .exchange_east  (frame_exchange_east[head_frame]),
    .edge_exchanged (edge_exchanged),
    .edge_final     (edge_final)
  );

  // bank b holds edge 4a + 2s + cb of slot s, a = b / 2
  logic [5:0][1:0][7:0] bank_index;
  logic [5:0][1:0]      bank_included;
  logic [5:0][1:0]      bank_exchanged;

  for (genvar bank = 0; bank < 6; bank++) begin : g_bank
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      localparam int Low = 4 * (bank / 2) + 2 * slot;
      logic [3:0] number;
      assign number = 4'(Low) + 4'(edge_parity[Low] != 1'(bank % 2));
      assign bank_index[bank][slot] = edge_index[number];
      assign bank_included[bank][slot] = edge_included[number];
      assign bank_exchanged[bank][slot] = edge_exchanged[number];
    end
  end

  // beat that returns the last exchanged edge of the head
  logic [COORD_BITS-1:0] frame_max;
  logic [COORD_BITS-1:0] strip_mask;
  logic [3:0]            next_y;
  logic [3:0]            next_z;
  logic                  z_beat;
  logic                  y_beat;
  logic [8:0]            own_position;
  logic [8:0]            z_position;
  logic [8:0]            y_position;
  logic [8:0]            needed_position;

  always_comb begin
    case (head_frame_log2)
      3'd2: frame_max = 6'd3;
      3'd3: frame_max = 6'd7;
      3'd4: frame_max = 6'd15;
      3'd5: frame_max = 6'd31;
      default: frame_max = 6'd63;
    endcase
    case (head_frame_log2)
      3'd2: strip_mask = 6'd0;
      3'd3: strip_mask = 6'd1;
      3'd4: strip_mask = 6'd3;
      3'd5: strip_mask = 6'd7;
      default: strip_mask = 6'd15;
    endcase
    next_y = head_y[3:0] + 4'd1;
    next_z = head_z[3:0] + 4'd1;
    z_beat = head_z != frame_max && (next_z[0] || next_z[1]);
    y_beat = head_y != frame_max && (next_y[0] || next_y[1]);
    own_position = {cell_key(head_y[3:0], head_z[3:0]), 1'b1};
    z_position = {cell_key(head_y[3:0], next_z), 1'b0};
    y_position = {cell_key(next_y, head_z[3:0]), 1'b0};
    needed_position = own_position;
    if (z_beat && z_position > needed_position)
      needed_position = z_position;
    if (y_beat && y_position > needed_position)
      needed_position = y_position;
  end

  // derivation stages
  logic              located;
  logic [11:0][5:0]  final_offset;
  logic              grouped;
  logic [2:0][5:0]   group_offset;
  logic              on_west;
  logic              on_east;
  logic [8:0]        needed;
  logic              offset_valid;
  logic [5:0]        retire_offset;
  logic              derived;
  logic [KEY_BITS-1:0] retire_key;
  logic [2:0][5:0]   group_largest;
  logic [5:0]        largest_offset;

  function automatic logic [5:0] larger(input logic [5:0] first, input logic [5:0] second);
    return first > second ? first : second;
  endfunction

  // largest final offset, as a tree over two stages
  always_comb begin
    for (int group = 0; group < 3; group++) begin
      group_largest[group] = larger(larger(final_offset[4 * group], final_offset[4 * group + 1]),
                                    larger(final_offset[4 * group + 2], final_offset[4 * group + 3]));
    end
    largest_offset = larger(larger(group_offset[0], group_offset[1]), group_offset[2]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      located <= 1'b0;
      grouped <= 1'b0;
      offset_valid <= 1'b0;
      derived <= 1'b0;
      head_index <= '0;
      head_included <= '0;
      head_exchanged <= '0;
      final_offset <= '0;
      group_offset <= '0;
      on_west <= 1'b0;
      on_east <= 1'b0;
      needed <= 9'd0;
      retire_offset <= 6'd0;
      retire_key <= '0;
    end else begin
      located <= head_loaded && !head_take && !read_wait;
      grouped <= located && head_loaded && !head_take;
      offset_valid <= grouped && head_loaded && !head_take;
      derived <= offset_valid && head_loaded && !head_take;
      head_index <= bank_index;
      head_included <= bank_included;
      head_exchanged <= bank_exchanged;
      for (int i = 0; i < 12; i++)
        final_offset[i] <= (edge_included[i] && !edge_exchanged[i]) ? edge_final[i] : 6'd0;
      group_offset <= group_largest;
      on_west <= (head_x & strip_mask) == 6'd0 && frame_exchange_west[head_frame];
      on_east <= (head_x & strip_mask) == strip_mask && frame_exchange_east[head_frame];
      needed <= needed_position;
      retire_offset <= largest_offset;
      retire_key <= morton_key(head_x, head_y, head_z) + KEY_BITS'(retire_offset);
    end
  end

  // retire condition
  logic progress_passed;
  logic west_returned_all;
  logic east_returned_all;

  always_comb begin
    progress_passed = head_frame != current_frame || {1'b0, retire_key} < progress_next;
    if (west_frame == head_frame)
      west_returned_all = west_valid && (west_done || west_returned > {1'b0, needed});
    else
      west_returned_all = west_valid && west_frame == current_frame;
    if (east_frame == head_frame)
      east_returned_all = east_valid && (east_done || east_returned > {1'b0, needed});
    else
      east_returned_all = east_valid && east_frame == current_frame;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      head_ready <= 1'b0;
    else
      head_ready <= derived && head_loaded && !head_take && progress_passed
                    && (!on_west || west_returned_all) && (!on_east || east_returned_all);
  end

endmodule
