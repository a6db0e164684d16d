#!/usr/bin/env bash
# broken copies of the lane input for tools/lane_in_test.sh: the body renamed to a core module,
# with a wrapper of the same ports that injects one fault; every copy must fail a test
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${2:-${BUILD:-build}/lane_in_broken}
mkdir -p "$out"
src=${1:-$root/rtl/tve_lane_in.sv}
[ -f "$src" ] || { echo "no lane input at $src"; exit 1; }

wrapper() {
  local name=$1 body=$2
  sed '1s/^module tve_lane_in$/module tve_lane_in_core/' "$src" > "$out/$name.sv"
  cat >> "$out/$name.sv" <<SV

module tve_lane_in
  import tve_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pt_valid,
  input  logic [LANE_BITS-1:0]  pt_data,
  output logic                  pt_ready,
  input  logic [2:0]            shadow_frame_log2,
  input  logic [2:0]            shadow_edge_log2,
  input  logic [1:0]            shadow_threshold,
  input  logic [1:0]            shadow_vertex_bits,
  input  logic                  reloaded,
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [COORD_BITS-1:0] out_x,
  output logic [COORD_BITS-1:0] out_y,
  output logic [COORD_BITS-1:0] out_z,
  output logic [OFFSET_BITS-1:0] out_ox,
  output logic [OFFSET_BITS-1:0] out_oy,
  output logic [OFFSET_BITS-1:0] out_oz,
  output logic                  out_point,
  output logic                  out_start,
  output logic                  out_close_before,
  output logic                  out_close_after,
  output logic                  out_frame_end,
  output logic [2:0]            out_frame_log2,
  output logic [2:0]            out_edge_log2,
  output logic [1:0]            out_threshold,
  output logic [1:0]            out_vertex_bits,
  output logic                  order_error
);
  logic core_rst_n, core_valid, core_ready, core_reloaded;
  logic [LANE_BITS-1:0] core_data;
  logic ready_late;
  always_ff @(posedge clk) ready_late <= core_ready;

$body

  tve_lane_in_core u_core (
    .clk(clk), .rst_n(core_rst_n), .pt_valid(core_valid), .pt_data(core_data), .pt_ready(core_ready),
    .shadow_frame_log2(shadow_frame_log2), .shadow_edge_log2(shadow_edge_log2),
    .shadow_threshold(shadow_threshold), .shadow_vertex_bits(shadow_vertex_bits),
    .reloaded(core_reloaded), .out_valid(out_valid), .out_ready(out_ready),
    .out_x(out_x), .out_y(out_y), .out_z(out_z), .out_ox(out_ox), .out_oy(out_oy), .out_oz(out_oz),
    .out_point(out_point), .out_start(out_start), .out_close_before(out_close_before),
    .out_close_after(out_close_after), .out_frame_end(out_frame_end),
    .out_frame_log2(out_frame_log2), .out_edge_log2(out_edge_log2),
    .out_threshold(out_threshold), .out_vertex_bits(out_vertex_bits), .order_error(order_error)
  );
endmodule
SV
}

pass='  assign core_rst_n = rst_n;
  assign core_valid = pt_valid;
  assign core_data = pt_data;
  assign core_reloaded = reloaded;'

# ready gated combinationally by rst_n
wrapper ready_rst "$pass
  assign pt_ready = core_ready & rst_n;"

# ready gated by the switch bit of the offered beat, as release 1.2 did
wrapper ready_switch "  assign core_rst_n = rst_n;
  assign core_data = pt_data;
  assign core_reloaded = reloaded;
  assign pt_ready = core_ready & ~(pt_valid & pt_data[LANE_SWITCH] & ~reloaded);
  assign core_valid = pt_valid & pt_ready;"

# marked beat passed while reloaded is low
wrapper pass_marked "  assign core_rst_n = rst_n;
  assign core_valid = pt_valid;
  assign core_data = pt_data;
  assign core_reloaded = 1'b1;
  assign pt_ready = core_ready;"

# ready falls one edge late, so the beat offered when both entries fill is lost
wrapper drop_full "$pass
  assign pt_ready = core_ready | ready_late;"

# every beat treated as marked, so unmarked beats wait for reloaded too
wrapper hold_all "  assign core_rst_n = rst_n;
  assign core_valid = pt_valid;
  assign core_data = pt_data | (LANE_BITS'(1) << LANE_SWITCH);
  assign core_reloaded = reloaded;
  assign pt_ready = core_ready;"

# the edge that takes a beat ignores rst_n, so that beat survives the reset
wrapper reset_keep "  assign core_rst_n = rst_n | (pt_valid & core_ready);
  assign core_valid = pt_valid;
  assign core_data = pt_data;
  assign core_reloaded = reloaded;
  assign pt_ready = core_ready;"

# ready rises one edge late after the release of rst_n
wrapper late_release "$pass
  logic seen_released, released;
  always_ff @(posedge clk) begin
    seen_released <= rst_n;
    released <= seen_released & rst_n;
  end
  assign pt_ready = core_ready & released;"

# the output register's start bit set while it holds, a mutant that the top-level bench misses
perl -0pe 's/    end else if \(out_ready\) begin\n      out_valid <= 1.b0;\n    end/    end else begin\n      out_start <= 1\x27b1;\n      if (out_ready) out_valid <= 1\x27b0;\n    end/' "$src" > "$out/start_hold.sv"
cmp -s "$src" "$out/start_hold.sv" && { echo "start_hold: the output register's hold branch was not found"; exit 1; }
ls "$out"/*.sv
