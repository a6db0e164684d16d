#!/usr/bin/env bash
# ingress latency and merge round trip of tve_top, measured inside the hierarchy by tb/tve_latency_tb.sv
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "LATENCY FAIL $1"
  exit 1
}

command -v verilator >/dev/null || fail "verilator missing"

ingress_bound=4
round_trip_bound=9
out=${LATENCY_OUT:-${BUILD:-build}/latency}
rm -rf "$out"
mkdir -p "$out"

sources=$(python3 tools/rtl_files.py tve_top) || fail "no source list"
mapfile -t sources <<< "$sources"

verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --top-module tve_latency_tb -Mdir "$out/obj" -o tve_latency_tb \
  "${sources[@]}" tb/tve_latency_tb.sv > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; fail "bench does not build"; }

# the bench stops itself and the limit only catches a hang
# verilator's own $finish notice is dropped so that the verdict is the last line
status=0
timeout 600 "$out/obj/tve_latency_tb" +verilator+quiet +ingress_bound=$ingress_bound \
  +round_trip_bound=$round_trip_bound > "$out/run.log" 2>&1 || status=$?
grep -vE '^- [^ ]+:[0-9]+: Verilog \$finish$' "$out/run.log" > "$out/log.txt" || true
cat "$out/log.txt"
[ "$status" -eq 0 ] || fail "bench stopped with status $status"

figures=$(grep -cE '^FIGURE (ingress_latency_lane[0-3]|merge_round_trip_boundary[0-2]) [0-9]+$' "$out/log.txt" || true)
[ "$figures" -eq 7 ] || fail "$figures of 7 figures measured"
[ "$(tail -n 1 "$out/log.txt")" = "LATENCY PASS" ] || fail "bench verdict is not LATENCY PASS"
