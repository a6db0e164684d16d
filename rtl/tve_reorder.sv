module tve_reorder
  import tve_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [3:0]               rec_valid,
  input  logic [3:0][REC_BITS-1:0] rec_data,
  output logic [3:0]               rec_ready,

  output logic                     out_valid,
  input  logic                     out_ready,
  output logic                     out_frame_end,
  output logic                     out_parity,
  output logic [REC_BITS-1:0]      out_node,
  output logic [REC_BITS-1:0]      out_segment
);

  logic [3:0]                 write_request;
  logic [3:0]                 write_grant;
  logic [3:0][6:0]            write_address;
  logic [3:0][OUT_BITS-1:0]   write_data;
  logic [3:0]                 read_request;
  logic [3:0]                 read_grant;
  logic [3:0][6:0]            read_address;
  logic [1:0][OUT_BITS-1:0]   bank_rdata;

  logic [3:0]                 head_valid;
  logic [3:0][OUT_BITS-1:0]   head_data;
  logic [3:0]                 pop;
  logic [3:0]                 drained;
  logic [3:0]                 bound_valid;
  logic [3:0]                 bound_parity;
  logic [3:0][KEY_BITS-1:0]   bound;

  logic [3:0][KEY_BITS-1:0]   head_key;
  logic [3:0]                 head_node;
  logic [3:0]                 head_end;
  logic [3:0][3:0]            passes;
  logic [3:0]                 clear;

  logic [3:0]                 decide_pass;
  logic                       decide_ended;
  logic                       bubble;
  logic                       frame;

  logic                       go;
  logic [3:0]                 win;
  logic                       finish;
  logic [3:0][OUT_BITS-1:0]   chosen;

  // slice fifos
  for (genvar slice = 0; slice < 4; slice++) begin : g_fifo
    tve_reorder_fifo u_fifo (
      .clk           (clk),
      .rst_n         (rst_n),
      .rec_valid     (rec_valid[slice]),
      .rec_data      (rec_data[slice]),
      .rec_ready     (rec_ready[slice]),
      .write_request (write_request[slice]),
      .write_grant   (write_grant[slice]),
      .write_address (write_address[slice]),
      .write_data    (write_data[slice]),
      .read_request  (read_request[slice]),
      .read_grant    (read_grant[slice]),
      .read_address  (read_address[slice]),
      .read_data     (bank_rdata[slice / 2]),
      .head_valid    (head_valid[slice]),
      .head_data     (head_data[slice]),
      .pop           (pop[slice]),
      .drained       (drained[slice]),
      .bound_valid   (bound_valid[slice]),
      .bound_parity  (bound_parity[slice]),
      .bound         (bound[slice])
    );
  end

  // two slices a bank, reads first
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    localparam int EVEN = 2 * bank;
    localparam int ODD = 2 * bank + 1;

    logic                odd_access;
    logic [6:0]          address;

    assign read_grant[EVEN] = read_request[EVEN];
    assign read_grant[ODD] = read_request[ODD] & ~read_request[EVEN];
    assign write_grant[EVEN] = write_request[EVEN] & ~read_request[EVEN] & ~read_request[ODD];
    assign write_grant[ODD] = write_request[ODD] & ~write_request[EVEN] & ~read_request[EVEN] & ~read_request[ODD];

    assign odd_access = read_grant[ODD] | write_grant[ODD];

    assign address = read_grant[EVEN] ? read_address[EVEN]
                   : read_grant[ODD] ? read_address[ODD]
                   : write_grant[EVEN] ? write_address[EVEN]
                   : write_address[ODD];

    tve_sram_256x128 u_bank (
      .clk   (clk),
      .ce    (read_grant[EVEN] | read_grant[ODD] | write_grant[EVEN] | write_grant[ODD]),
      .we    (write_grant[EVEN] | write_grant[ODD]),
      .addr  ({odd_access, address}),
      .wdata (write_grant[ODD] ? write_data[ODD] : write_data[EVEN]),
      .rdata (bank_rdata[bank])
    );
  end

  // head keys and pairwise order
  // slice j lets the head of slice i pass when j holds a larger key or has
  // ended the frame, or when j holds nothing and its marker covers the key.
  for (genvar slice = 0; slice < 4; slice++) begin : g_head
    assign head_key[slice] = morton_key(head_data[slice][5:0], head_data[slice][11:6], head_data[slice][17:12]);
    assign head_node[slice] = head_valid[slice] & ~head_data[slice][63];
    assign head_end[slice] = head_valid[slice] & head_data[slice][63];
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_order
    for (genvar other = 0; other < 4; other++) begin : g_other
      if (other == slice) begin : g_self
        assign passes[slice][other] = 1'b1;
      end else begin : g_pair
        assign passes[slice][other] = head_end[other]
                                    | (head_node[other] & (head_key[other] > head_key[slice]))
                                    | (drained[other] & bound_valid[other] & (bound_parity[other] == frame)
                                       & (bound[other] >= head_key[slice]));
      end
    end
    assign clear[slice] = &passes[slice];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_pass <= '0;
      decide_ended <= 1'b0;
    end else begin
      decide_pass <= head_node & clear;
      decide_ended <= &head_end;
    end
  end

  // decision
  // the order registers are a cycle old, so after a pop the next cycle is
  // skipped to keep a popped head from passing twice
  assign go = out_ready & ~bubble;
  assign win = {4{go}} & decide_pass;
  assign finish = go & decide_ended;
  assign pop = win | {4{finish}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bubble <= 1'b0;
      frame <= 1'b0;
    end else begin
      bubble <= |pop;
      frame <= frame ^ finish;
    end
  end

  // output beat
  for (genvar slice = 0; slice < 4; slice++) begin : g_select
    assign chosen[slice] = head_data[slice] & {OUT_BITS{win[slice]}};
  end

  assign {out_segment, out_node} = chosen[0] | chosen[1] | chosen[2] | chosen[3];
  assign out_valid = |win | finish;
  assign out_frame_end = finish;
  assign out_parity = frame;

endmodule
