module tve_bank_access_check #(
  parameter int LIMIT = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] exec_kind,
  input  logic [1:0] exec_step,
  input  logic [5:0] command_enable,
  input  logic       release_oldest
);

  localparam logic [3:0] OP_UPDATE = 4'd2;
  localparam logic [3:0] OP_RETIRE = 4'd3;
  localparam logic [3:0] OP_PLACE = 4'd4;
  localparam int NODES = 512;

  // nodes are updated, taken and released in one order, so each is known by its count
  int unsigned updates;
  int unsigned takes;
  int unsigned releases;
  int unsigned largest = 0;
  logic [3:0] accesses [6][NODES];

  always @(posedge clk) begin
    int unsigned node;
    bit owned;

    if (!rst_n) begin
      updates = 0;
      takes = 0;
      releases = 0;
    end else begin
      owned = 1'b1;
      node = 0;
      case (exec_kind)
        OP_UPDATE: node = exec_step == 2'd0 ? updates : updates - 1;
        OP_RETIRE: node = exec_step == 2'd0 ? takes : takes - 1;
        OP_PLACE: node = releases;
        default: owned = 1'b0;
      endcase
      node = node % NODES;

      if (exec_kind == OP_UPDATE && exec_step == 2'd0) begin
        for (int bank = 0; bank < 6; bank++)
          accesses[bank][node] = 4'(command_enable[bank]);
      end else if (owned) begin
        for (int bank = 0; bank < 6; bank++)
          accesses[bank][node] = accesses[bank][node] + 4'(command_enable[bank]);
      end

      if (owned) begin
        for (int bank = 0; bank < 6; bank++) begin
          assert (accesses[bank][node] <= 4'(LIMIT))
            else $error("%m: node %0d made %0d accesses in bank %0d, limit %0d",
                        node, accesses[bank][node], bank, LIMIT);
          if (int'(accesses[bank][node]) > largest) begin
            largest = accesses[bank][node];
            $display("%m: %0d accesses in one bank for one node", largest);
          end
        end
      end

      if (exec_kind == OP_UPDATE && exec_step == 2'd0)
        updates++;
      if (exec_kind == OP_RETIRE && exec_step == 2'd0)
        takes++;
      if (release_oldest)
        releases++;
    end
  end

endmodule

module tve_merge_beat_check (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       west_up_valid,
  input  logic       east_up_valid,
  input  logic       table_read,
  input  logic [6:0] read_address,
  input  logic       table_write,
  input  logic [6:0] write_address
);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(west_up_valid && east_up_valid))
        else $error("%m: west and east beats in one cycle");
      assert (!(table_read && table_write && read_address == write_address))
        else $error("%m: read and write of entry %0d in one cycle", read_address);
    end
  end

endmodule

bind tve_edge_table tve_bank_access_check u_bank_access_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .exec_kind      (exec_kind),
  .exec_step      (exec_step),
  .command_enable (command_enable),
  .release_oldest (u_retire.release_oldest)
);

bind tve_merge tve_merge_beat_check u_merge_beat_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .west_up_valid (west_up_valid),
  .east_up_valid (east_up_valid),
  .table_read    (read_valid & read_second),
  .read_address  (read_index),
  .table_write   (write_valid & ~write_second),
  .write_address (write_index)
);
