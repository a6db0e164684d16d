module tve_edge_table
  import tve_pkg::*;
#(
  parameter int VERTEX_UNITS = 2
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic                                   ev_valid,
  output logic                                   ev_ready,
  input  logic [1:0]                             ev_kind,
  input  logic [COORD_BITS-1:0]                  ev_x,
  input  logic [COORD_BITS-1:0]                  ev_y,
  input  logic [COORD_BITS-1:0]                  ev_z,
  input  logic                                   ev_frame,
  input  logic [2:0]                             ev_frame_log2,
  input  logic [2:0]                             ev_edge_log2,
  input  logic [1:0]                             ev_vertex_bits,
  input  logic [11:0][NODE_COUNT_BITS-1:0]       ev_count,
  input  logic [11:0][NODE_SUM_BITS-1:0]         ev_sum,
  input  logic [POINT_COUNT_BITS-1:0]            ev_point_count,
  input  logic [POINT_SUM_BITS-1:0]              ev_point_sum_x,
  input  logic [POINT_SUM_BITS-1:0]              ev_point_sum_y,
  input  logic [POINT_SUM_BITS-1:0]              ev_point_sum_z,

  output logic                                   ret_valid,
  input  logic                                   ret_ready,
  output logic [COORD_BITS-1:0]                  ret_x,
  output logic [COORD_BITS-1:0]                  ret_y,
  output logic [COORD_BITS-1:0]                  ret_z,
  output logic                                   ret_frame,
  output logic [2:0]                             ret_edge_log2,
  output logic [1:0]                             ret_vertex_bits,
  output logic [POINT_COUNT_BITS-1:0]            ret_point_count,
  output logic [POINT_SUM_BITS-1:0]              ret_point_sum_x,
  output logic [POINT_SUM_BITS-1:0]              ret_point_sum_y,
  output logic [POINT_SUM_BITS-1:0]              ret_point_sum_z,
  output logic [11:0]                            ret_present,
  output logic [11:0][2:0]                       ret_vertex,

  output logic                                   marker_valid,
  output logic                                   marker_frame,
  output logic [KEY_BITS-1:0]                    marker_bound,
  output logic                                   marker_frame_end,
  output logic                                   marker_current,
  input  logic [1:0]                             records_closed,

  output logic                                   be_up_valid,
  output logic [UP_BITS-1:0]                     be_up_data,
  input  logic                                   be_dn_valid,
  input  logic [DN_BITS-1:0]                     be_dn_data,
  input  logic                                   be_dn_limit,
  output logic                                   bw_up_valid,
  output logic [UP_BITS-1:0]                     bw_up_data,
  input  logic                                   bw_dn_valid,
  input  logic [DN_BITS-1:0]                     bw_dn_data,
  input  logic                                   bw_dn_limit
);

  localparam int RecordBits = 106;

  localparam logic [3:0] OpIdle = 4'd0;
  localparam logic [3:0] OpInit = 4'd1;
  localparam logic [3:0] OpUpdate = 4'd2;
  localparam logic [3:0] OpRetire = 4'd3;
  localparam logic [3:0] OpPlace = 4'd4;
  localparam logic [3:0] OpSendWest = 4'd5;
  localparam logic [3:0] OpSendEast = 4'd6;
  localparam logic [3:0] OpReturnWest = 4'd7;
  localparam logic [3:0] OpReturnEast = 4'd8;

  function automatic logic [1:0] strip_of(input logic [COORD_BITS-1:0] x, input logic [2:0] frame);
    case (frame)
      3'd2: return x[1:0];
      3'd3: return x[2:1];
      3'd4: return x[3:2];
      3'd5: return x[4:3];
      default: return x[5:4];
    endcase
  endfunction

  function automatic logic exchange_west(input logic [1:0] strip, input logic [2:0] frame);
    return strip != 2'd0 && (frame <= 3'd3 || (frame == 3'd4 && strip != 2'd2));
  endfunction

  function automatic logic exchange_east(input logic [1:0] strip, input logic [2:0] frame);
    return strip != 2'd3 && (frame <= 3'd3 || (frame == 3'd4 && strip != 2'd1));
  endfunction

  // slot parity, cleared by reset
  logic cycle_odd;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cycle_odd <= 1'b0;
    else
      cycle_odd <= !cycle_odd;
  end

  // frames
  logic                       frame_started;
  logic                       frame_ended;
  logic                       current_frame;
  logic [1:0][2:0]            frame_log2_of;
  logic [1:0][2:0]            edge_log2_of;
  logic [1:0][1:0]            vertex_bits_of;
  logic [1:0][1:0]            strip_of_frame;
  logic [1:0][18:0]           base_of;
  logic [1:0][9:0]            west_plane_base_of;
  logic [1:0][9:0]            east_plane_base_of;
  logic [9:0]                 west_plane_next;
  logic [9:0]                 east_plane_next;
  logic [1:0][1:0]            west_offset_of;
  logic [1:0][1:0]            east_offset_of;
  logic [1:0]                 west_offset_next;
  logic [1:0]                 east_offset_next;
  logic [18:0]                event_base;
  logic [2:0]                 current_frame_log2;
  logic [1:0][2:0]            index_base_of;
  logic [1:0]                 exchange_west_of;
  logic [1:0]                 exchange_east_of;
  logic [KEY_BITS:0]          progress_next;

  for (genvar frame = 0; frame < 2; frame++) begin : g_frame
    assign index_base_of[frame] = base_of[frame][6:4];
    assign exchange_west_of[frame] = exchange_west(strip_of_frame[frame], frame_log2_of[frame]);
    assign exchange_east_of[frame] = exchange_east(strip_of_frame[frame], frame_log2_of[frame]);
  end

  // event stage
  logic                  init_done;
  logic                  store_full;
  logic                  accept;
  logic                  stage_free;
  logic                  new_frame;
  logic [1:0]            frame_index;
  logic [1:0]            accept_strip;
  logic [18:0]           accept_base;
  logic [15:0]           accept_local_key;
  logic [11:0][7:0]      accept_index;
  logic [11:0]           accept_parity;
  logic [11:0]           accept_included;
  logic [RecordBits-1:0] accept_record;

  logic                                   event_valid;
  logic [1:0]                             event_kind;
  logic [KEY_BITS-1:0]                    event_key;
  logic [18:0]                            event_position;
  logic [5:0][1:0][7:0]                   event_index;
  logic [5:0][1:0]                        event_included;
  logic [5:0][1:0][NODE_COUNT_BITS-1:0]   event_count;
  logic [5:0][1:0][NODE_SUM_BITS-1:0]     event_sum;
  logic                                   event_checked;
  logic                                   event_window;
  logic                                   event_end_ready;
  logic                                   event_started;
  logic [3:0]                             event_y;
  logic [3:0]                             event_z;
  logic [2:0]                             event_frame_log2;
  logic [3:0]                             event_west_marks;
  logic [3:0]                             event_east_marks;
  logic [1:0]                             event_west_offset;
  logic [1:0]                             event_east_offset;

  // A new frame starts only once the record output has closed the frame before the
  // current one, so a frame parity in the records never names two frames.
  assign ev_ready = init_done && stage_free && !store_full
                    && !(frame_started && frame_ended && frame_index - records_closed == 2'd1);
  assign accept = ev_valid && ev_ready;
  assign new_frame = !frame_started || frame_ended;
  assign accept_strip = strip_of(ev_x, ev_frame_log2);
  assign accept_base = event_base;

  // plane edges of a node in a boundary column, and where its frame's plane beats start
  logic [COORD_BITS-1:0] accept_strip_mask;
  logic                  accept_west_plane;
  logic                  accept_east_plane;
  logic                  accept_west_exchange;
  logic                  accept_east_exchange;
  logic [9:0]            west_plane_advance;
  logic [9:0]            east_plane_advance;
  logic [1:0]            accept_west_offset;
  logic [1:0]            accept_east_offset;

  always_comb begin
    case (ev_frame_log2)
      3'd2: accept_strip_mask = 6'd0;
      3'd3: accept_strip_mask = 6'd1;
      3'd4: accept_strip_mask = 6'd3;
      3'd5: accept_strip_mask = 6'd7;
      default: accept_strip_mask = 6'd15;
    endcase
    accept_west_exchange = exchange_west(accept_strip, ev_frame_log2);
    accept_east_exchange = exchange_east(accept_strip, ev_frame_log2);
    accept_west_plane = (ev_x & accept_strip_mask) == 6'd0 && accept_west_exchange;
    accept_east_plane = (ev_x & accept_strip_mask) == accept_strip_mask && accept_east_exchange;
    west_plane_advance = !accept_west_exchange ? 10'd0 : (ev_frame_log2 == 3'd4 ? 10'd512 : 10'd128);
    east_plane_advance = !accept_east_exchange ? 10'd0 : (ev_frame_log2 == 3'd4 ? 10'd512 : 10'd128);
    accept_west_offset = new_frame ? west_offset_next : west_offset_of[current_frame];
    accept_east_offset = new_frame ? east_offset_next : east_offset_of[current_frame];
  end
  assign accept_record = {ev_point_sum_z, ev_point_sum_y, ev_point_sum_x, ev_point_count,
                          ev_vertex_bits, ev_edge_log2, ev_frame_log2, ev_frame, ev_z, ev_y, ev_x};

  tve_edge_locate u_locate (
    .node_x         (ev_x),
    .node_y         (ev_y),
    .node_z         (ev_z),
    .frame_log2     (ev_frame_log2),
    .index_base     (accept_base[6:4]),
    .edge_index     (accept_index),
    .edge_parity    (accept_parity),
    .edge_included  (accept_included)
  );

  tve_edge_local_key u_event_key (
    .local_x    (ev_x[3:0]),
    .node_y     (ev_y),
    .node_z     (ev_z),
    .frame_log2 (ev_frame_log2),
    .local_key  (accept_local_key)
  );

  // bank b holds edge 4a + 2s + cb of slot s, a = b / 2
  logic [5:0][1:0][7:0]                 bank_index;
  logic [5:0][1:0]                      bank_included;
  logic [5:0][1:0][NODE_COUNT_BITS-1:0] bank_count;
  logic [5:0][1:0][NODE_SUM_BITS-1:0]   bank_sum;

  for (genvar bank = 0; bank < 6; bank++) begin : g_edge
    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      localparam int Low = 4 * (bank / 2) + 2 * slot;
      logic [3:0] number;
      assign number = 4'(Low) + 4'(accept_parity[Low] != 1'(bank % 2));
      assign bank_index[bank][slot] = accept_index[number];
      assign bank_included[bank][slot] = accept_included[number];
      assign bank_count[bank][slot] = ev_count[number];
      assign bank_sum[bank][slot] = ev_sum[number];
    end
  end

  // sequencers, pending store and retire engine
  logic                     west_valid;
  logic                     west_frame;
  logic                     west_done;
  logic [9:0]               west_returned;
  logic                     west_active;
  logic [18:0]              west_position;
  logic                     east_valid;
  logic                     east_frame;
  logic                     east_done;
  logic [9:0]               east_returned;
  logic                     east_active;
  logic [18:0]              east_position;

  logic                     stored;
  logic                     head_loaded;
  logic                     head_ready;
  logic [RecordBits-1:0]    head_record;
  logic [5:0][1:0][7:0]     head_index;
  logic [5:0][1:0]          head_included;
  logic [5:0][1:0]          head_exchanged;

  logic                     retire_avail;
  logic                     place_request;
  logic [5:0][1:0]          place_enable;
  logic [5:0][1:0][7:0]     place_index;
  logic [5:0][1:0]          place_present;
  logic [5:0][1:0][2:0]     place_vertex;
  logic [RecordBits-4:0]    ret_record;
  logic                     work_valid;
  logic [19:0]              work_position;
  logic                     out_valid;
  logic [18:0]              out_position;

  logic                     oldest_active;
  logic                     oldest_unknown;
  logic [18:0]              oldest_position;

  // bank schedule
  logic [3:0]               exec_kind;
  logic [1:0]               exec_step;
  logic [3:0]               read_kind;
  logic [1:0]               read_step;
  logic [3:0]               next_kind;
  logic [1:0]               next_step;
  logic [7:0]               init_address;
  logic                     init_active;
  logic                     continuing;
  logic                     update_request;
  logic                     west_send_request;
  logic                     east_send_request;
  logic                     west_return_request;
  logic                     east_return_request;
  logic                     take;
  logic                     place_issued;
  logic                     update_start;
  logic                     update_finish;

  // a progress event only raises progress_next, so it is taken already in the cycle in which the
  // update in the stage issues its first write, two cycles after its first read because a started
  // update has the banks to itself; other events wait a cycle more for the second write's operands
  assign stage_free = !event_valid || (ev_kind == 2'd1 && exec_kind == OpUpdate && exec_step == 2'd1);

  logic                     west_send_y_enable;
  logic                     west_send_z_enable;
  logic                     west_send_y_parity;
  logic                     west_send_z_parity;
  logic [7:0]               west_send_y_index;
  logic [7:0]               west_send_z_index;
  logic                     west_return_y_enable;
  logic                     west_return_z_enable;
  logic                     west_return_y_parity;
  logic                     west_return_z_parity;
  logic [7:0]               west_return_y_index;
  logic [7:0]               west_return_z_index;
  logic [3:0]               west_return_y_vertex;
  logic [3:0]               west_return_z_vertex;
  logic                     east_send_y_enable;
  logic                     east_send_z_enable;
  logic                     east_send_y_parity;
  logic                     east_send_z_parity;
  logic [7:0]               east_send_y_index;
  logic [7:0]               east_send_z_index;
  logic                     east_return_y_enable;
  logic                     east_return_z_enable;
  logic                     east_return_y_parity;
  logic                     east_return_z_parity;
  logic [7:0]               east_return_y_index;
  logic [7:0]               east_return_z_index;
  logic [3:0]               east_return_y_vertex;
  logic [3:0]               east_return_z_vertex;

  logic [5:0][33:0]         bank_rdata;
  logic [5:0][28:0]         rdata_hold;

  tve_plane_sequencer #(
    .EAST (1'b0)
  ) u_west (
    .clk                 (clk),
    .rst_n               (rst_n),
    .slot_open           (!cycle_odd),
    .dn_limit           (bw_dn_limit),
    .up_valid            (bw_up_valid),
    .up_data             (bw_up_data),
    .dn_valid            (bw_dn_valid),
    .dn_data             (bw_dn_data),
    .frame_started       (frame_started),
    .current_frame       (current_frame),
    .current_frame_log2  (frame_log2_of[current_frame]),
    .current_edge_log2   (edge_log2_of[current_frame]),
    .current_vertex_bits (vertex_bits_of[current_frame]),
    .current_strip       (strip_of_frame[current_frame]),
    .current_base        (base_of[current_frame]),
    .current_plane_base  (west_plane_base_of[current_frame]),
    .current_offset      (west_offset_of[current_frame]),
    .progress_next       (progress_next),
    .oldest_active       (oldest_active || oldest_unknown),
    .oldest_position     (oldest_position),
    .other_active        (east_active),
    .other_position      (east_position),
    .mark_valid          (update_start && event_west_marks != 4'd0),
    .mark_y              (event_y),
    .mark_z              (event_z),
    .mark_frame_log2     (event_frame_log2),
    .mark_offset         (event_west_offset),
    .mark_included       (event_west_marks),
    .send_request        (west_send_request),
    .send_y_enable       (west_send_y_enable),
    .send_z_enable       (west_send_z_enable),
    .send_y_parity       (west_send_y_parity),
    .send_z_parity       (west_send_z_parity),
    .send_y_index        (west_send_y_index),
    .send_z_index        (west_send_z_index),
    .send_grant          (next_kind == OpSendWest),
    .send_capture        (read_kind == OpSendWest),
    .y_rdata             (bank_rdata[3:2]),
    .z_rdata             (bank_rdata[5:4]),
    .return_request      (west_return_request),
    .return_y_enable     (west_return_y_enable),
    .return_z_enable     (west_return_z_enable),
    .return_y_parity     (west_return_y_parity),
    .return_z_parity     (west_return_z_parity),
    .return_y_index      (west_return_y_index),
    .return_z_index      (west_return_z_index),
    .return_y_vertex     (west_return_y_vertex),
    .return_z_vertex     (west_return_z_vertex),
    .return_grant        (next_kind == OpReturnWest),
    .sequence_valid      (west_valid),
    .sequence_frame      (west_frame),
    .sequence_done       (west_done),
    .returned_next       (west_returned),
    .obligation_active   (west_active),
    .obligation_position (west_position)
  );

  tve_plane_sequencer #(
    .EAST (1'b1)
  ) u_east (
    .clk                 (clk),
    .rst_n               (rst_n),
    .slot_open           (cycle_odd),
    .dn_limit           (be_dn_limit),
    .up_valid            (be_up_valid),
    .up_data             (be_up_data),
    .dn_valid            (be_dn_valid),
    .dn_data             (be_dn_data),
    .frame_started       (frame_started),
    .current_frame       (current_frame),
    .current_frame_log2  (frame_log2_of[current_frame]),
    .current_edge_log2   (edge_log2_of[current_frame]),
    .current_vertex_bits (vertex_bits_of[current_frame]),
    .current_strip       (strip_of_frame[current_frame]),
    .current_base        (base_of[current_frame]),
    .current_plane_base  (east_plane_base_of[current_frame]),
    .current_offset      (east_offset_of[current_frame]),
    .progress_next       (progress_next),
    .oldest_active       (oldest_active || oldest_unknown),
    .oldest_position     (oldest_position),
    .other_active        (west_active),
    .other_position      (west_position),
    .mark_valid          (update_start && event_east_marks != 4'd0),
    .mark_y              (event_y),
    .mark_z              (event_z),
    .mark_frame_log2     (event_frame_log2),
    .mark_offset         (event_east_offset),
    .mark_included       (event_east_marks),
    .send_request        (east_send_request),
    .send_y_enable       (east_send_y_enable),
    .send_z_enable       (east_send_z_enable),
    .send_y_parity       (east_send_y_parity),
    .send_z_parity       (east_send_z_parity),
    .send_y_index        (east_send_y_index),
    .send_z_index        (east_send_z_index),
    .send_grant          (next_kind == OpSendEast),
    .send_capture        (read_kind == OpSendEast),
    .y_rdata             (bank_rdata[3:2]),
    .z_rdata             (bank_rdata[5:4]),
    .return_request      (east_return_request),
    .return_y_enable     (east_return_y_enable),
    .return_z_enable     (east_return_z_enable),
    .return_y_parity     (east_return_y_parity),
    .return_z_parity     (east_return_z_parity),
    .return_y_index      (east_return_y_index),
    .return_z_index      (east_return_z_index),
    .return_y_vertex     (east_return_y_vertex),
    .return_z_vertex     (east_return_z_vertex),
    .return_grant        (next_kind == OpReturnEast),
    .sequence_valid      (east_valid),
    .sequence_frame      (east_frame),
    .sequence_done       (east_done),
    .returned_next       (east_returned),
    .obligation_active   (east_active),
    .obligation_position (east_position)
  );

  tve_pending_nodes #(
    .RECORD_BITS (RecordBits)
  ) u_pending (
    .clk                 (clk),
    .rst_n               (rst_n),
    .push                (accept && ev_kind == 2'd0),
    .push_record         (accept_record),
    .full                (store_full),
    .stored              (stored),
    .frame_index_base    (index_base_of),
    .frame_exchange_west (exchange_west_of),
    .frame_exchange_east (exchange_east_of),
    .current_frame       (current_frame),
    .progress_next       (progress_next),
    .west_valid          (west_valid),
    .west_frame          (west_frame),
    .west_done           (west_done),
    .west_returned       (west_returned),
    .east_valid          (east_valid),
    .east_frame          (east_frame),
    .east_done           (east_done),
    .east_returned       (east_returned),
    .head_loaded         (head_loaded),
    .head_ready          (head_ready),
    .head_record         (head_record),
    .head_index          (head_index),
    .head_included       (head_included),
    .head_exchanged      (head_exchanged),
    .head_take           (take)
  );

  tve_edge_retire #(
    .VERTEX_UNITS (VERTEX_UNITS),
    .RECORD_BITS  (RecordBits)
  ) u_retire (
    .clk            (clk),
    .rst_n          (rst_n),
    .avail          (retire_avail),
    .take           (take),
    .take_record    (head_record),
    .take_index     (head_index),
    .take_included  (head_included),
    .take_exchanged (head_exchanged),
    .capture_first  (read_kind == OpRetire && read_step == 2'd0),
    .capture_second (read_kind == OpRetire && read_step == 2'd1),
    .bank_rdata     (bank_rdata),
    .place_request  (place_request),
    .place_enable   (place_enable),
    .place_index    (place_index),
    .place_present  (place_present),
    .place_vertex   (place_vertex),
    .place_issued   (place_issued),
    .ret_valid      (ret_valid),
    .ret_ready      (ret_ready),
    .ret_record     (ret_record),
    .ret_present    (ret_present),
    .ret_vertex     (ret_vertex),
    .work_valid     (work_valid),
    .work_position  (work_position),
    .out_valid      (out_valid),
    .out_position   (out_position)
  );

  assign ret_x = ret_record[5:0];
  assign ret_y = ret_record[11:6];
  assign ret_z = ret_record[17:12];
  assign ret_frame = ret_record[18];
  assign ret_edge_log2 = ret_record[21:19];
  assign ret_vertex_bits = ret_record[23:22];
  assign ret_point_count = ret_record[39:24];
  assign ret_point_sum_x = ret_record[60:40];
  assign ret_point_sum_y = ret_record[81:61];
  assign ret_point_sum_z = ret_record[102:82];

  // oldest node that still owns table entries
  logic [19:0] work_node;
  logic [3:0]  work_local_x;
  logic        work_known;
  logic        work_any;
  logic [15:0] work_local_key;

  always_comb begin
    // x without its strip bits, y, z, frame, frame size
    if (work_valid) begin
      work_node = work_position;
      work_known = 1'b1;
    end else begin
      work_node = {head_record[21:6], head_record[3:0]};
      work_known = head_loaded;
    end
    work_any = work_valid || head_loaded || stored;
    work_local_x = work_node[3:0];
  end

  tve_edge_local_key u_work_key (
    .local_x    (work_local_x),
    .node_y     (work_node[9:4]),
    .node_z     (work_node[15:10]),
    .frame_log2 (work_node[19:17]),
    .local_key  (work_local_key)
  );

  // the oldest position lags two cycles, which only delays updates
  logic        work_active;
  logic        work_unknown;
  logic [18:0] work_base;
  logic [15:0] work_key;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work_active <= 1'b0;
      work_unknown <= 1'b0;
      work_base <= 19'd0;
      work_key <= 16'd0;
      oldest_active <= 1'b0;
      oldest_unknown <= 1'b0;
      oldest_position <= 19'd0;
    end else begin
      work_active <= work_known;
      work_unknown <= work_any && !work_known;
      work_base <= base_of[work_node[16]];
      work_key <= work_local_key;
      oldest_active <= work_active;
      oldest_unknown <= work_unknown;
      oldest_position <= work_base + {3'd0, work_key};
    end
  end

  // event processing
  logic sequences_current;
  logic older_frame_done;

  always_comb begin
    sequences_current = west_valid && (!west_done || west_frame == current_frame)
                        && east_valid && (!east_done || east_frame == current_frame);
    older_frame_done = (!work_any || (work_known && work_node[16] == current_frame))
                       && west_valid && west_frame == current_frame
                       && east_valid && east_frame == current_frame;
  end

  assign update_request = event_valid && event_kind == 2'd0 && event_checked && event_window
                          && !event_started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_started <= 1'b0;
      frame_ended <= 1'b0;
      current_frame <= 1'b0;
      frame_index <= 2'd0;
      frame_log2_of <= '0;
      edge_log2_of <= '0;
      vertex_bits_of <= '0;
      strip_of_frame <= '0;
      base_of <= '0;
      west_plane_base_of <= '0;
      east_plane_base_of <= '0;
      west_plane_next <= 10'd0;
      east_plane_next <= 10'd0;
      west_offset_of <= '0;
      east_offset_of <= '0;
      west_offset_next <= 2'd0;
      east_offset_next <= 2'd0;
      event_base <= 19'd0;
      current_frame_log2 <= 3'd2;
      progress_next <= '0;
      event_valid <= 1'b0;
      event_kind <= 2'd0;
      event_key <= '0;
      event_position <= 19'd0;
      event_index <= '0;
      event_included <= '0;
      event_count <= '0;
      event_sum <= '0;
      event_checked <= 1'b0;
      event_window <= 1'b0;
      event_end_ready <= 1'b0;
      event_started <= 1'b0;
      event_y <= 4'd0;
      event_z <= 4'd0;
      event_frame_log2 <= 3'd2;
      event_west_marks <= 4'd0;
      event_east_marks <= 4'd0;
      event_west_offset <= 2'd0;
      event_east_offset <= 2'd0;
    end else begin
      // checks on the event of the previous cycle
      event_checked <= event_valid;
      event_window <= !oldest_unknown && sequences_current
                      && (!oldest_active || in_window(event_position, oldest_position))
                      && (!west_active || in_window(event_position, west_position))
                      && (!east_active || in_window(event_position, east_position));
      event_end_ready <= older_frame_done;

      if (event_valid && event_checked) begin
        case (event_kind)
          2'd0: begin
            if (update_start)
              event_started <= 1'b1;
            if (update_finish) begin
              progress_next <= {1'b0, event_key} + 19'd1;
              event_valid <= 1'b0;
              event_checked <= 1'b0;
            end
          end
          2'd2: begin
            if (event_end_ready) begin
              frame_ended <= 1'b1;
              progress_next <= (KEY_BITS + 1)'(1) << (3 * current_frame_log2);
              event_base <= event_base + ((19)'(1) << (3 * current_frame_log2 - 3'd2));
              event_valid <= 1'b0;
              event_checked <= 1'b0;
            end
          end
          default: begin
            event_valid <= 1'b0;
            event_checked <= 1'b0;
          end
        endcase
      end

      if (accept) begin
        if (new_frame) begin
          if (frame_started)
            frame_index <= frame_index + 2'd1;
          frame_started <= 1'b1;
          frame_ended <= 1'b0;
          current_frame <= ev_frame;
          frame_log2_of[ev_frame] <= ev_frame_log2;
          edge_log2_of[ev_frame] <= ev_edge_log2;
          vertex_bits_of[ev_frame] <= ev_vertex_bits;
          strip_of_frame[ev_frame] <= accept_strip;
          base_of[ev_frame] <= event_base;
          west_plane_base_of[ev_frame] <= west_plane_next;
          east_plane_base_of[ev_frame] <= east_plane_next;
          west_plane_next <= west_plane_next + west_plane_advance;
          east_plane_next <= east_plane_next + east_plane_advance;
          west_offset_of[ev_frame] <= west_offset_next;
          east_offset_of[ev_frame] <= east_offset_next;
          west_offset_next <= west_offset_next + 2'(accept_west_exchange && ev_frame_log2 == 3'd2);
          east_offset_next <= east_offset_next + 2'(accept_east_exchange && ev_frame_log2 == 3'd2);
          current_frame_log2 <= ev_frame_log2;
          progress_next <= '0;
        end
        if (ev_kind == 2'd1) begin
          progress_next <= {1'b0, morton_key(ev_x, ev_y, ev_z)};
        end else begin
          event_valid <= 1'b1;
          event_kind <= ev_kind;
          event_key <= morton_key(ev_x, ev_y, ev_z);
          event_position <= accept_base + {3'd0, accept_local_key};
          event_started <= 1'b0;
          event_index <= bank_index;
          event_included <= bank_included;
          event_count <= bank_count;
          event_sum <= bank_sum;
          event_y <= ev_y[3:0];
          event_z <= ev_z[3:0];
          event_frame_log2 <= ev_frame_log2;
          event_west_marks <= {accept_included[10], accept_included[8], accept_included[6],
                               accept_included[4]} & {4{accept_west_plane}};
          event_east_marks <= {accept_included[11], accept_included[9], accept_included[7],
                               accept_included[5]} & {4{accept_east_plane}};
          event_west_offset <= accept_west_offset;
          event_east_offset <= accept_east_offset;
        end
      end
    end
  end

  // bank schedule, one access kind a cycle in all six banks
  // Reads need no forward path. A bank issues both update writes before its next read, and a
  // second retire read of an entry whose placing write is still pending computes the same vertex.
  assign continuing = (exec_kind == OpUpdate && exec_step != 2'd3)
                      || ((exec_kind == OpRetire || exec_kind == OpPlace) && exec_step == 2'd0);

  always_comb begin
    next_step = 2'd0;
    if (init_active)
      next_kind = OpInit;
    else if (continuing) begin
      next_kind = exec_kind;
      next_step = exec_step + 2'd1;
    end else if (west_return_request)
      next_kind = OpReturnWest;
    else if (east_return_request)
      next_kind = OpReturnEast;
    else if (place_request)
      next_kind = OpPlace;
    else if (head_ready && retire_avail)
      next_kind = OpRetire;
    else if (west_send_request)
      next_kind = OpSendWest;
    else if (east_send_request)
      next_kind = OpSendEast;
    else if (update_request)
      next_kind = OpUpdate;
    else
      next_kind = OpIdle;
  end

  assign take = next_kind == OpRetire && next_step == 2'd0;
  assign place_issued = next_kind == OpPlace && next_step == 2'd1;
  assign update_start = next_kind == OpUpdate && next_step == 2'd0;
  // the event stage frees with the first write, the second takes its operands from the command
  assign update_finish = next_kind == OpUpdate && next_step == 2'd2;

  logic [5:0]       command_enable;
  logic [5:0]       command_write;
  logic [5:0][7:0]  command_address;
  logic [5:0][33:0] command_data;
  logic [5:0]       next_enable;
  logic [5:0]       next_write;
  logic [5:0][7:0]  next_address;
  logic [5:0][33:0] next_data;
  logic [5:0][NODE_COUNT_BITS-1:0] command_count;
  logic [5:0][NODE_SUM_BITS-1:0]   command_sum;

  for (genvar bank = 0; bank < 6; bank++) begin : g_command
    always_comb begin
      next_enable[bank] = 1'b0;
      next_write[bank] = 1'b0;
      next_address[bank] = 8'd0;
      next_data[bank] = 34'd0;
      case (next_kind)
        OpInit: begin
          next_enable[bank] = 1'b1;
          next_write[bank] = 1'b1;
          next_address[bank] = init_address;
        end
        OpUpdate: begin
          next_enable[bank] = event_included[bank][next_step[0]];
          next_write[bank] = next_step[1];
          next_address[bank] = event_index[bank][next_step[0]];
        end
        OpRetire: begin
          next_enable[bank] = head_included[bank][next_step[0]];
          next_address[bank] = head_index[bank][next_step[0]];
        end
        OpPlace: begin
          next_enable[bank] = place_enable[bank][next_step[0]];
          next_write[bank] = 1'b1;
          next_address[bank] = place_index[bank][next_step[0]];
          next_data[bank] = {2'b11, place_present[bank][next_step[0]],
                             place_vertex[bank][next_step[0]], 28'd0};
        end
        OpSendWest: begin
          if (bank == 2 + int'(west_send_y_parity)) begin
            next_enable[bank] = west_send_y_enable;
            next_address[bank] = west_send_y_index;
          end
          if (bank == 4 + int'(west_send_z_parity)) begin
            next_enable[bank] = west_send_z_enable;
            next_address[bank] = west_send_z_index;
          end
        end
        OpSendEast: begin
          if (bank == 2 + int'(east_send_y_parity)) begin
            next_enable[bank] = east_send_y_enable;
            next_address[bank] = east_send_y_index;
          end
          if (bank == 4 + int'(east_send_z_parity)) begin
            next_enable[bank] = east_send_z_enable;
            next_address[bank] = east_send_z_index;
          end
        end
        OpReturnWest: begin
          next_write[bank] = 1'b1;
          if (bank == 2 + int'(west_return_y_parity)) begin
            next_enable[bank] = west_return_y_enable;
            next_address[bank] = west_return_y_index;
            next_data[bank] = {2'b11, west_return_y_vertex, 28'd0};
          end
          if (bank == 4 + int'(west_return_z_parity)) begin
            next_enable[bank] = west_return_z_enable;
            next_address[bank] = west_return_z_index;
            next_data[bank] = {2'b11, west_return_z_vertex, 28'd0};
          end
        end
        OpReturnEast: begin
          next_write[bank] = 1'b1;
          if (bank == 2 + int'(east_return_y_parity)) begin
            next_enable[bank] = east_return_y_enable;
            next_address[bank] = east_return_y_index;
            next_data[bank] = {2'b11, east_return_y_vertex, 28'd0};
          end
          if (bank == 4 + int'(east_return_z_parity)) begin
            next_enable[bank] = east_return_z_enable;
            next_address[bank] = east_return_z_index;
            next_data[bank] = {2'b11, east_return_z_vertex, 28'd0};
          end
        end
        default: begin
          next_enable[bank] = 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_done <= 1'b0;
      init_address <= 8'd0;
      exec_kind <= OpIdle;
      exec_step <= 2'd0;
      read_kind <= OpIdle;
      read_step <= 2'd0;
      command_enable <= '0;
      command_write <= '0;
      command_address <= '0;
      command_data <= '0;
    end else begin
      if (init_active) begin
        init_address <= init_address + 8'd1;
        if (init_address == 8'd255)
          init_active <= 1'b0;
      end
      init_done <= !init_active;
      exec_kind <= next_kind;
      exec_step <= next_step;
      read_kind <= exec_kind;
      read_step <= exec_step;
      command_enable <= next_enable;
      command_write <= next_write;
      command_address <= next_address;
      command_data <= next_data;
    end
  end

  // banks, an update write adds the node to the entry read two cycles before
  for (genvar bank = 0; bank < 6; bank++) begin : g_bank
    logic [28:0]                held;
    logic                       open;
    logic [EDGE_COUNT_BITS-1:0] count;
    logic [EDGE_SUM_BITS-1:0]   sum;
    logic [33:0]                write_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        command_count[bank] <= '0;
        command_sum[bank] <= '0;
        rdata_hold[bank] <= '0;
      end else begin
        command_count[bank] <= event_count[bank][next_step[0]];
        command_sum[bank] <= event_sum[bank][next_step[0]];
        rdata_hold[bank] <= {bank_rdata[bank][33:32], bank_rdata[bank][26:0]};
      end
    end

    assign held = rdata_hold[bank];
    assign open = held[28] && !held[27];
    assign count = (open ? held[26:16] : 11'd0) + {2'd0, command_count[bank]};
    assign sum = (open ? held[15:0] : 16'd0) + {2'd0, command_sum[bank]};
    assign write_data = exec_kind == OpUpdate ? {2'b10, 5'd0, count, sum} : command_data[bank];

    tve_sram_256x34 u_bank (
      .clk   (clk),
      .ce    (command_enable[bank]),
      .we    (command_write[bank]),
      .addr  (command_address[bank]),
      .wdata (write_data),
      .rdata (bank_rdata[bank])
    );
  end

  // markers
  logic [18:0]         marker_node;
  logic                marker_pending;
  logic                marker_known;
  logic [KEY_BITS-1:0] marker_key;

  always_comb begin
    if (out_valid) begin
      marker_node = out_position;
      marker_known = 1'b1;
    end else begin
      marker_node = head_record[18:0];
      marker_known = head_loaded;
    end
    marker_pending = out_valid || head_loaded || stored;
    marker_key = morton_key(marker_node[5:0], marker_node[11:6], marker_node[17:12]);
  end

  // a marker two cycles old is still true, bounds only rise within a frame; marker_current
  // says that the marker shows the current frame and no node of an earlier frame is pending,
  // so every frame before the one shown has ended here
  logic                marker_next_valid;
  logic                marker_next_frame;
  logic [KEY_BITS:0]   marker_next_key;
  logic                marker_next_end;
  logic                marker_next_current;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_next_valid <= 1'b0;
      marker_next_frame <= 1'b0;
      marker_next_key <= '0;
      marker_next_end <= 1'b0;
      marker_next_current <= 1'b0;
      marker_valid <= 1'b0;
      marker_frame <= 1'b0;
      marker_bound <= '0;
      marker_frame_end <= 1'b0;
      marker_current <= 1'b0;
    end else begin
      if (marker_pending) begin
        marker_next_valid <= marker_known;
        marker_next_frame <= marker_node[18];
        marker_next_key <= {1'b0, marker_key};
        marker_next_end <= 1'b0;
        marker_next_current <= frame_started && marker_known && marker_node[18] == current_frame;
      end else begin
        marker_next_valid <= frame_started;
        marker_next_frame <= current_frame;
        marker_next_key <= progress_next;
        marker_next_end <= frame_started && frame_ended;
        marker_next_current <= frame_started;
      end
      marker_valid <= marker_next_valid && marker_next_key != '0;
      marker_frame <= marker_next_frame;
      marker_bound <= marker_next_key[KEY_BITS-1:0] - KEY_BITS'(1);
      marker_frame_end <= marker_next_end;
      marker_current <= marker_next_current;
    end
  end

endmodule
